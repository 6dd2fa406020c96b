r11: second make signoff from a clean checkout
==============================================

``make signoff`` ran in a clean clone of commit 3af0907, with ``build/`` an
empty folder outside the checkout, eight threads, from 06:30 to 08:35 UTC.
The clone was advanced while the flow ran, each time before the stage that
reads the changed files, and the record says so because the run is then not
strictly at one commit:

* to 7007039 and 6b948fa during routing: the ECO's hold sessions with SS, TT
  and FF loaded together, and its fresh check against the trunk;
* to cd4e7fb during global routing: records, README, views of r10, the
  pending list and the skew table's caption;
* to faeb6a8 during the ECO's first route: the second route's fallback to
  the nets at the router's markers.

It took 125 min in all.

No stage before the ECO reads any of these files, and the layout up to the
ECO equals that of r09 and r10.

The ECO
-------

The first round behaved as on the pilot: on extracted parasitics the hold
sessions with SS, TT and FF loaded took hold from −12.5 ps to +5.0 ps
(118 buffers), setup repair at SS took −27.1 ps to +9.9 ps, and only the 409
changed nets were routed again, with 0 router violations and no marker
against the trunk in the fresh check. On that routed result the ECO's timer
read setup −7.2 ps on 8 endpoints and hold +0.9 ps, and the second round
repaired both (23 hold buffers, setup +1.7 ps).

The second round's route did not finish. The router stopped once on
DRT-1231 at ``u_path0.gen_pass[0].u_pass.shortfall_previous[13]/SE``, then
left six markers (five M2 shorts and one M3 spacing to VSS, all at pins of
newly placed cells). Routing the 11 nets at the markers again, and then every
data net with the clock wires kept, left the same six markers, so the step
failed after 56 min and the stage stopped. The level went on, so fill, the
GDS, the views and the sign-off run judged the router's database without
the ECO. The stage now keeps the first round's result where the second does
not route (commit 10d1aab).

Sign-off
--------

``SIGNOFF FAIL pbs (not signed off): 25 passed; failed: routing, slack,
rebuilt``, on the layout without the ECO. Setup at SS is −26.5 ps on 36
endpoints (the input ports of path 1 and the weight multipliers), hold misses
by −12.5 ps at SS, −8.7 ps at TT and −6.4 ps at FF on four scan inputs, and
the two routing rows of r10 were reported as stale because nothing rerouted
the trunk's neighbours. IR drop (2.40%), the port delays, clocks and
electrical pass, as in r10. These figures show what the ECO gains: against
r10 it is worth 16.6 ps of setup and 13.4 ps of hold.

Own checks
----------

The clock report failed at SS on ten macro clock pins (up to 27.8 ps from
their intent), since the ECO's pin fits were not in the layout; insertion
was 337.5 ps and skew 60.1 ps. The skew table step failed because make
passed the run's name, which holds spaces, unquoted (fixed in the next
commit). The scan shift simulation, four-state simulation, SLVT share, hold
buffers, utilization and idle power (6.49%) passed, and every bad case but
the skew table's was refused.

r20: make signoff at a731f88, the trunk held through the ECO's route
====================================================================

Cause of r19's open
-------------------

r19's record named a legalization move as the likeliest cause. The ECO's
own databases in r19 show otherwise: every cell on ``clock_trunk`` kept its
master and place through all ECO steps, the trunk was not among the nets
whose wires the ECO destroyed, and its wire went from 321 to 330 shapes in
the first round's detailed route. Compared segment by segment with the
ECO's input, the route had replaced the trunk's jog at (54.9, 81.4) um with a
short M4 detour and dropped the M6 segment from x = 54.876 to 72.876 um,
which left the north-east tap open. The detailed router rips up kept wires
in its search and repair, the trunk's too, whatever their wire type.

Fix (a731f88)
-------------

* The trunk rule's widened spacing (0.104 um) now applies only where the
  trunk itself must be routed again, so the kept trunk is routed around with
  the flow's rule.
* Each trunk-rule net that keeps its wire is made special for the ECO's
  detailed route, with its drawn shapes (read with the wire path iterator at
  their real width) as special wires, and its own wire is compared shape by
  shape after the route; the ECO refuses any change. ``make flow-eco-bad``
  removes the trunk's wire in a copy of the result, which this check refuses.
  The nets are made special only after ``pin_access`` and global routing:
  made special before ``pin_access``, they stopped it with a segmentation
  fault in ``dbITerm::setAccessPoint``. Later tries (below) show that the
  router does not see anything added after ``pin_access``, so the special
  copy most likely does nothing for the route, and what kept the trunk whole
  in r20 is that no violation involved it.

On r19's ``3_hold.odb`` the route finished with no router violation and all
13 held nets unchanged (``eco route 621 s  13 held trunk nets unchanged``).

The run
-------

``make signoff`` from a clean clone of a731f88 on eight threads, started
02:03 UTC on 2026-12-25; 117 minutes. The clone was not advanced. The flow up
to the ECO repeated r19's, and the ECO's figures repeated figure for figure
those of a scratch ECO run on r19's routed database at the same commit.

Sign-off: ``SIGNOFF FAIL pbs (not signed off): 24 passed; failed: routing,
clocks, rebuilt; open: slack``. The own steps passed 21 of 22; the failed
step is the sign-off command. Against r19 and r16:

* no open net; the trunk is as the flow routed it. The pending rows for the
  open (``pbs:routing:opens``) and for the clock slew at TT
  (``pbs:clocks:slew/*/TT``) failed as stale: the split leaf passed, and the
  worst clock pin slew is 44.1 ps.
* one routing marker::

    fail rules/Metal_Spacing/M6: 1 in build/signoff/pbs/routing/violations.txt: clknet_0_clock_tap_se_net and clock_trunk at 112.200 40.608 um

  The ECO rerouted ``clknet_0_clock_tap_se_net`` (its early buffers were
  resized) and put a via pad on M6 0.064 um from the trunk's edge; the LEF
  asks 0.072 um beside a wire wider than 0.033 um. The router reads the kept
  trunk at the layer's width (0.032 um), so the pad stands 0.096 um from the
  outline that it sees.
* setup at SS −4.7 ps on 3 of 12,721 endpoints, all on the read-merge-write
  loop of pass 0, path 0 (``rdata_out[16]`` to ``wdata_in[20]`` of its window
  macro). Hold: SS +23.1, TT +14.7, FF +4.8 ps.
* the views differ from the committed ones of r15 (``rebuilt``), as expected
  for a new layout.
* the clock report passed: insertion 335.1 ps at SS, unscheduled skew
  52.4 ps, all 32 macro pins within 12.2 ps of intent at SS. IR drop 2.09%
  on VDD, 1.65% on VSS; idle power 6.57%; SLVT 10.60%; hold buffers 2.00%.

.. image:: r20_final.png
   :alt: r20's final layout, all layers, drawn by scripts/layout_picture.py from its GDS

The loop's miss
---------------

The loop launches at the window macro's ``rclk`` (a lone ``BUFx4`` at the
pin's 25 fF) and captures at its ``wclk``. After the trim, ``rclk`` was at
−71.0 ps against a goal of −71.4 ps and a window reaching −82 ps. Swapping
that buffer on the result, in a session of its own: ``BUFx4`` R −4.7 ps, L
+14.2 ps (the pin 18.8 ps earlier, outside the window), ``BUFx5`` R +8.8 ps
(13.3 ps earlier). One threshold-voltage step of that buffer is larger than
the window, so the trim could not land it. The data path between is SLVT
throughout, so the swap step had nothing to take.

A second finding from the same database: the setup repair's own figure after
repair (+10.2 ps) is not what a fresh session reads on its output (−1.8 ps
on ``3_setup.odb``). A second repair pass on that output read +10.2 ps again
and left −1.5 ps; a margin of 25 ps left −5.9 ps. The repair therefore
cannot be trusted to close the loop, and the fix went to the clock side
(8828c2b: a delay cell in front of a larger buffer for every pin that may
not land late).

After r20
---------

Each route try below ran the ECO's route step alone on r20's ``3_hold.odb``
and inventory, and each result was measured with a scratch script that lists
M6 and M7 shapes of other nets within 0.072 um of the trunk-rule nets' wide
shapes (it finds r20's marker on r20's result, and nothing else).

.. list-table::
   :header-rows: 1

   * - try
     - result
   * - special copy grown by 0.040 um on M6 and M7 (1061e9f)
     - the same pad 0.064 um from the trunk; route clean
   * - plus routing obstructions over the grown outline (7f0d1a6)
     - the same pad; route clean
   * - obstructions grown by 0.072 um
     - the same pad, now inside an obstruction, and no violation reported:
       the router does not see what is added after ``pin_access``
   * - nets made special before global routing, without ``pin_access``
     - the router's own pin access ran, it routed to 0 violations, and its
       write-back stopped with DRT-0300 (preferred access point not found)
   * - trunk left regular, a frame of obstructions 0.040 to 0.072 um outside
       its wide shapes, made before ``pin_access``
     - stopped after 20 minutes at 18 violations, not converging
   * - every rerouted net without a rule of its own given one for the route
       (``eco_trunk_clearance``: the LEF's 0.072 um spacing beside the
       trunk's width on M6 and M7, the layer's spacing elsewhere), made before
       ``pin_access`` (76ffa47)
     - 273 nets spaced; no router violation after 937 s on six threads; all
       13 trunk-rule nets unchanged; no shape of another net within 0.072 um
       of the trunk's wide shapes. The review (design review row 28) found
       that this rule, measured from the outline that the router reads,
       still allows r20's pad, so this was a different route, not a cure
   * - the same rule at 0.104 um on M6 and M7 (the LEF's 0.072 um plus the
       0.032 um between the real edge and the outline that the router reads)
     - 273 nets spaced; no router violation after 714 s on eight threads; all
       13 trunk-rule nets unchanged; no shape of another net within 0.072 um
       of the trunk's wide shapes

Level runs after r20, each ``make signoff`` from a clean clone:

* r21 at 8828c2b (a delay cell in front of a larger buffer for every pin that
  may not land late, so that the trim has a fine step): its clock stage
  placed all 32 pins inside their windows with 20 delay cells added, and the
  window read clock of pass 0, path 0 at −3.8 ps of a goal of −75.3 ps.
  Stopped in the ECO's first route to free the cores for r22 and r23.
* r22 at 1061e9f: stopped in the flow's detailed route, superseded by r23.
* r23 at 7f0d1a6 (r21's change and the obstructions): the ECO's first route
  met DRT-1231 on a register's D pin, then left 23 violations after the
  router's markers were rerouted and again after every data net was
  rerouted with the clock wires kept (11 shorts, 6 end-of-line keep-outs,
  5 cut spacings, one metal spacing, most of them on M2 and on clock nets).
  The ECO stopped, and the run was stopped in the final stage.

The whole ECO (``make flow-eco``) on r20's routed database, with the delay
cell kept only for the four window read clocks (rows early of the mean that
may not land late), the clearance rule not yet in:

* clock stage: 4 delay cells added, 0 pins outside their windows, insertion
  347.2 ps at SS in the ECO's own timing; the read clock of pass 0, path 0
  on ``BUFx3`` L behind a delay cell, 4.5 ps early of its goal;
* both rounds routed with no router violation and the trunk unchanged; the
  first round kept (−6.0 ps against −17.8 ps);
* the trim moved that read clock from +2.0 to −3.3 ps of its goal by
  swapping the delay cell to SLVT, which the lone buffer of r20 could not do;
  setup −5.4 ps on 2 endpoints after the trim, −0.6 ps on 1 after the swaps,
  against −4.7 ps in r20's ECO; hold at SS +23.5 ps; SLVT 9.46%.

The last miss is the same loop, its read clock at 238.4 ps against 242.4 ps
in r20: the trim aims at the window's centre, and the window reaches 6 ps
further early. No sign-off ran on this result.

Which of the two changes made r23's route fail was not separated. Both are
reverted (b6030e3), and the flow is r20's (a731f88) with two changes since,
neither through a level run: the clearance rule of the last route try above
(at 0.104 um), and the delay cell for the four window read clocks alone. The loop's setup
miss and the trunk's spacing marker stay open in signoff/pending.

The trim's aim for the window read clocks was then moved to 1 ps inside the
early bound of their windows (99292c7). The trim, swap and judge steps alone
were run again with it on that experiment's chosen routed database, with no
other step and no sign-off:

.. list-table::
   :header-rows: 1

   * - after the swaps, ECO's own timing at SS
     - aim at the centre
     - aim 1 ps inside the early bound
   * - read clock of pass 0, path 0, error to its goal
     - −3.4 ps (window −9.8/+0)
     - −8.0 ps
   * - read clock of pass 0, path 1
     - −4.6 ps (window −7.5/+0)
     - −7.3 ps
   * - worst setup
     - −0.6 ps, 1 endpoint
     - +2.5 ps, 0 endpoints
   * - hold at SS after the trim
     - +23.5 ps
     - +23.5 ps

A session of its own on the final database of that experiment read the window
macros' read address at 451.0 ps of setup at SS or more and 28.1 ps of hold at
FF or more, and the paths from their read clocks at 114.8 ps of hold at FF or
more. A read clock a few ps earlier spends that much of the address's setup
and the read data's hold, and all three stay met by wide margins. The read
clocks of path 1 already sat within 0.2 ps of their new aim and did not move.

Release 1.0
===========

Release 1.0 hands the block to chip integration. It is **not signed off**:
the sign-off command's verdict is FAIL, and the open items below stand in
signoff/pending.

What was run
------------

* ``make signoff`` (run r15) from a clean clone of commit 08a8658, on eight
  threads, started 14:11 UTC on 2026-12-24 and took 109 minutes. The clone was not
  advanced during the run. Its sign-off step gave ``SIGNOFF FAIL pbs (not signed off): 25 passed; failed: rebuilt; open: routing, slack``. The level's
  own steps: 20/2 passed/failed; failed steps: the sign-off command and the clock report.
* The release commit c36e780 adds only what r15 built and measured to
  08a8658: the LEF and the two Liberty views in views/, runs/signoff.csv
  (written by r15's ``--record``), doc/skew_schedule.rst (r15's
  ``make skew-table``), the layout picture, the README's and the integration
  notes' figures, the open items and the run records. No flow, constraint,
  RTL or script input changed between them.
* ``signoff run signoff/pbs.toml --release --out build/signoff/release -j 8``
  ran once at c36e780 on r15's build: ``SIGNOFF FAIL pbs (not signed off): 27 passed; failed: routing, slack; not applicable: lock, frozen, antenna, levels, faults``.

The views are those of r15 and the committed ones equal them (rebuilt
passes (3 of 3 items) in the release run).

Figures
-------

The README's table and the integration notes quote r15's figures, as
``python3 scripts/integration_figures.py --level-log`` prints them from the
run's outputs. Compared with the README figure by figure:

.. list-table::
   :header-rows: 1

   * - figure
     - README
     - r15's outputs
     - equal
   * - setup at SS (func)
     - −7.3 ps, 7 endpoints
     - −0.007349 ns, 7 of 12,721 endpoints
     - yes
   * - setup at TT / FF
     - +131.0 / +206.9 ps
     - +131.0 / +206.9 ps
     - yes
   * - hold at SS / TT / FF
     - +12.9 / +8.2 / +0.7 ps
     - +12.9 / +8.2 / +0.7 ps
     - yes
   * - cells placed and routed
     - 55,869
     - 55,869
     - yes
   * - starting utilization
     - 52.7%
     - 52.7%
     - yes
   * - SLVT share
     - 10.4%
     - 10.40%
     - yes
   * - hold buffers
     - 1.92%
     - 1.92%
     - yes
   * - scan shift on the routed netlist
     - passes, 16 chains
     - PASS, 16 chains
     - yes
   * - insertion at SS / FF
     - 337.5 / 222.4 ps
     - 337.5 / 222.4 ps
     - yes
   * - unscheduled skew at SS
     - 60.2 ps
     - 60.2 ps
     - yes
   * - port register skew at SS
     - 30.3 ps
     - 30.3 ps
     - yes
   * - macro pins over 15 ps from intent at SS
     - 2 of 32, 18.8 ps
     - 2 of 32, worst 18.8 ps
     - yes
   * - idle standard-cell power
     - 6.52%
     - 6.52% (1.60 against 24.48 mW)
     - yes
   * - power at SS / macros
     - 185.9 / 160.2 mW
     - 185.9 / 160.2 mW
     - yes
   * - IR drop VDD / VSS
     - 1.99% / 1.78%
     - 1.9946% / 1.7835%
     - yes
   * - routing markers
     - 3
     - 3 (router_violations)
     - yes
   * - mutants, all / control
     - 29 of 30, 19 of 20
     - 96.7% / 95.0%
     - yes
   * - coverage lines / branches
     - 100.0% / 100.0%
     - 100.0% / 100.0%
     - yes

Open items
----------

Each stands in signoff/pending with its figure:

* Setup at SS in the functional mode: −7.3 ps on 7 of 12,721 endpoints, in
  the window read-merge-write loop of pass 1, path 0. The ECO's second round
  routes since r13 but gives −18.7 ps once routed, so the first round is
  kept. Best of five attempts.
* Routing: three spacing markers (one on M6, two on M7) between the clock
  trunk and its neighbours after the ECO, at the same places since r12. The
  router's check in the ECO session finds none there; their cause is open.
* The skew schedule: 2 of 32 macro clock pins (the boxcar read clocks of
  pass 1, path 0 and pass 2, path 1) are 18.8 ps from intent at SS, against
  15 ps. The clock report fails on them, as the level's log shows.
* The views leave out most of the 5% on-chip variation at the ports, as the
  integration notes say (30.6 ps for setup and 67.2 ps for hold at SS).
* The trunk's non-default rule in the flow spaces its 0.096 um wires
  0.064 um from neighbours on M6 and M7, below the LEF's 0.072 um; the ECO
  raises it before its own route, and the flow's route before the ECO left no
  marker in r11. The flow's rule itself is unchanged.

What was not run
----------------

* LVS with the flow's ``make lvs``, which fails as installed; the sign-off
  command's lvs check ran.
* Metal density fill: the flow's ASAP7 platform has no fill rules.
* The macros' layouts: the fakeregfiles are empty cells in the GDS, and their
  timing and power views are typical only, so figures through them are
  estimates.
* Timing at the chip level with the views: the views-check compares them
  with the block's own timing only.

Release run
-----------

With ``--release`` nothing may be open, so the pending slack and routing
items fail there. Record (22 of 22 items) and rebuilt (3 of 3) pass. The
lock check is not applicable in a clone outside the project's workspace;
``signoff lock`` in the workspace gave LOCK PASS. Release 1.0 is commit
c36e780.
The status lines of the release run are in runs/release_1.0_signoff.txt.

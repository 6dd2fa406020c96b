Release 1.1
===========

Release 1.1 hands the block to chip integration, signed off: the release run
of the sign-off command at the release commit gives ``SIGNOFF PASS``, and
signoff/pending is empty.

What was run
------------

* ``make signoff`` (run r28) from a clean clone of commit 0fac31f, on eight
  threads, started 09:41 UTC on 2026-12-25 and took 107 minutes. The clone
  was not advanced during the run. Its sign-off step gave ``SIGNOFF FAIL pbs
  (not signed off): 25 passed; failed: routing, slack, rebuilt``, where the
  routing and slack failures were the two open items of r20, which no longer
  failed, and rebuilt compared release 1.0's views. All 21 of the level's own
  steps passed; the level failed only on the sign-off step
  (runs/r28_make_signoff.rst).
* Commit d882135 takes in only what r28 built: the LEF and the two Liberty
  views in views/, runs/signoff.csv (written by r28's ``--record``),
  doc/skew_schedule.rst (r28's ``make skew-table``), the layout picture, and
  an empty signoff/pending. The release commit 119ab89 adds the README's and
  the integration notes' figures, the review rows and the run records.
  Between 0fac31f and 119ab89 no flow, constraint, RTL or script input
  changed.
* ``signoff run signoff/pbs.toml --release --out build/signoff/release -j 8``
  at 119ab89, in a clone whose build/ is r28's:
  ``SIGNOFF PASS pbs: 29 passed; not applicable: lock, frozen, antenna,
  levels, faults``, with rebuilt (3 of 3 items) and record (22 of 22)
  passing. The lock check is not applicable in a clone outside the
  project's workspace.
* ``signoff lock`` in the project's workspace at 119ab89: ``LOCK PASS``.

The views in views/ are r28's, and the release run's rebuilt check found
them equal to the rebuilt ones.

Figures
-------

The README's table and the integration notes quote r28's figures, as
``python3 scripts/integration_figures.py --level-log`` prints them from the
run's outputs:

.. list-table::
   :header-rows: 1

   * - figure
     - r28
   * - setup at SS / TT / FF (func)
     - +1.0 / +137.6 / +211.0 ps
   * - hold at SS / TT / FF
     - +24.0 / +13.7 / +4.8 ps
   * - routing markers
     - 0
   * - insertion at SS / FF
     - 335.1 / 220.1 ps
   * - unscheduled skew at SS
     - 50.4 ps
   * - macro pins over 15 ps from intent at SS
     - 0 of 32, worst 11.5 ps
   * - clock pin slew at TT
     - 44.1 ps
   * - port register skew at SS
     - 30.4 ps
   * - IR drop VDD / VSS
     - 2.09% / 1.65%
   * - idle standard-cell power
     - 6.57% (1.61 against 24.52 mW)
   * - power at SS / macros
     - 186.1 / 160.2 mW
   * - SLVT share / hold buffers
     - 10.6% / 2.00%
   * - mutants, all / control
     - 29 of 30, 19 of 20
   * - coverage lines / branches
     - 100.0% / 100.0%

Weaknesses
----------

* The setup margin at SS is 1.0 ps, on a drive-stage multiplier path whose
  capture register is clocked 70.4 ps before its launch register.
* The window read clocks land 9.2 to 11.5 ps early of their intent at SS,
  within 3.5 ps of the 15 ps limit, and four schedule rows are 16.6 to
  20.5 ps off their intent at FF, where no limit applies.
* The views leave out part of the 5% on-chip variation at the ports, as the
  integration notes say (30.3 ps for setup and 60.4 ps for hold at SS).
* The ECO keeps the trunk clear of rerouted nets by a rule on the nets whose
  pins' bounding box comes within 2 um of it, and refuses a route that leaves
  a net too close; it cannot repair such a route itself (design review
  rows 38 and 39).

What was not run
----------------

* A second ``make signoff`` at the release commit itself. The release run
  used r28's build, whose layout the release commit's inputs rebuild, since
  no input changed after 0fac31f and the flow repeats exactly at a fixed
  thread count: r28's routed database before the ECO is byte for byte r20's,
  and its ECO's repaired database before the first route is byte for byte
  that of the hand-run ECO experiment.
* LVS with the flow's ``make lvs``, which fails as installed; the sign-off
  command's lvs check ran.
* Metal density fill: the flow's ASAP7 platform has no fill rules.
* The macros' layouts: the fakeregfiles are empty cells in the GDS, and their
  timing and power views are typical only, so figures through them are
  estimates.
* Timing at the chip level with the views: the views-check compares them
  with the block's own timing only.
* The deck ran on 46 of the die's 228 windows, as the command chooses them.

The tag v1.1 names the release commit 119ab89. The status lines of the
release run are in runs/release_1.1_signoff.txt.

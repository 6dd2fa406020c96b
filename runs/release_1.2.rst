Release 1.2
===========

Release 1.2 adds a clip counter to each path (``CLIPS``, path offset 0xC)
and a revision in ``ID`` bits 7:4, as a functional ECO on the routed block
of release 1.1. The base design (rtl/, constraints/, flow/, tb/) is as
release 1.1 left it, and make still rebuilds release 1.1 from it. Both
configurations give ``SIGNOFF PASS`` under the release bars at the release
commit c308676, and signoff/pending is empty.

What was run
------------

* r34 (:doc:`r33_r34_clip_count`): ``make eco-clip-count`` on r29's final
  database (r29 is ``make signoff`` of release 1.1 from a clean clone,
  :doc:`r29_make_signoff`), by phase at 9643fc5, d8f475b and ad036a1, then
  ``make eco-views`` and ``signoff run signoff/pbs_clip_count.toml --record``:
  ``SIGNOFF PASS pbs_clip_count: 29 passed``. The clip steps of the level's
  own checks passed on its build, 12 of 12.
* Commit c308676 takes in r34's LEF and Liberty views in views/clip_count/,
  its row of runs/signoff.csv (written by its ``--record``), its skew table
  (doc/skew_schedule_1_2.rst), an empty signoff/pending and the documents.
  Between ad036a1 and c308676 the ECO's design-rule and setup steps were
  changed to share one procedure; both were run again on r34's databases and
  gave the same figures. No other input of either build changed.
* ``signoff run signoff/pbs_clip_count.toml --release -j 3`` and
  ``signoff run signoff/pbs.toml --release -j 3`` at c308676 in the
  project's workspace, with build/ holding r29's base build and r34's ECO
  build:

  ::

      SIGNOFF PASS pbs_clip_count: 31 passed; not applicable: antenna, levels, faults
      SIGNOFF PASS pbs: 30 passed; not applicable: frozen, antenna, levels, faults

  The lock, rebuilt and record checks passed in both. The status lines are
  in runs/release_1.2_signoff.txt.
* r35 (:doc:`r35_make_signoff`): ``make signoff`` from a clean clone of
  c308676 with build/ empty, on eight threads, started 20:55 UTC on
  2026-12-25. It gives ``SIGNOFF PASS pbs: 28 passed`` and
  ``SIGNOFF PASS pbs_clip_count: 29 passed`` by itself. Its base databases
  are byte for byte r29's and its ECO's final database is byte for byte
  r34's, so the release runs above judged what the release commit builds.
  Both configurations' views equal the committed ones, and ``--record``
  left runs/signoff.csv unchanged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r28, r29)
     - release 1.2 (r34)
     - ECO goal
   * - setup at SS / TT / FF (func)
     - +1.0 / +137.6 / +211.0 ps
     - +1.0 / +137.6 / +211.1 ps
     -
   * - hold at SS / TT / FF
     - +24.0 / +13.7 / +4.8 ps
     - +14.1 / +14.4 / +5.0 ps
     -
   * - cells added / removed / moved
     -
     - 551 / 232 / 0
     - at most 600 / 250 / 0
   * - nets rerouted
     -
     - 1,442
     - at most 1,500
   * - start cells swapped to another threshold voltage
     -
     - 38, none resized
     -
   * - routing markers, DRC
     - 0, clean
     - 0, clean
     -
   * - insertion through the root gate at SS
     - 335.1 ps
     - 337.4 ps
     -
   * - unscheduled skew at SS
     - 50.4 ps
     - 52.1 ps
     -
   * - macro pins over 15 ps from intent at SS
     - 0 of 32, worst 11.5 ps
     - 0 of 32, worst 12.2 ps
     -
   * - IR drop
     - 2.09%
     - 2.09%
     -
   * - idle standard-cell power
     - 6.57%
     - 6.59%
     -
   * - SLVT share / hold buffers
     - 10.6% / 2.00%
     - 10.7% / 2.02%
     -
   * - mutants, all / control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     -

Weaknesses
----------

* Setup at SS keeps release 1.1's margin of 1.0 ps, on a window RAM's path;
  the ECO's own worst path before its repairs were routed was 0.5 ps short
  at ``slot_clipped`` (r34's setup step), and after routing no new path is
  the worst. A later ECO has as little room.
* The worst hold path at SS and TT is new: from a ``CLIPS`` bit into the
  scan input of a response queue entry, +14.1 ps.
* The new registers take scan links of up to 162.7 um (shift runs at
  10 ns and the shift-mode setup slack is +4,710.7 ps), and a new register
  sits up to 17.6 um from the nearest register of the clock leaf that it
  joins (r34).
* The ECO's repair steps cannot hold a start cell's width through the
  repair commands on ASAP7, whose Liberty has no footprints; they take a
  sized start cell's size back afterwards and stop if one remains.
* Changed registers are found by random simulation; sign-off's equivalence
  check of the ECO netlist against the new synthesis is what proves the
  patch.

What was not run
----------------

* ``--release`` on r35's own build: the release runs used r29's and r34's
  builds, which r35 rebuilt byte for byte.
* LVS with the flow's ``make lvs``, which fails as installed; the sign-off
  command's lvs check ran.
* Metal density fill: the flow's ASAP7 platform has no fill rules.
* The macros' layouts: the fakeregfiles are empty cells in the GDS, and their
  timing and power views are typical only.
* Timing at the chip level with the views of either build.

The tag v1.2 names the release commit c308676.

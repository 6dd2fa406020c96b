Release 1.2
===========

Release 1.2 adds a clip counter to each path (``CLIPS``, path offset 0xC)
and a revision in ``ID`` bits 7:4, as a functional ECO on the routed block
of release 1.1. The base design (rtl/, constraints/, flow/, tb/) is as
release 1.1 left it, and make still rebuilds release 1.1 from it. Both
configurations give ``SIGNOFF PASS`` under the release bars at the release
commit c308676, and signoff/pending is empty.

The change
----------

``CLIPS`` is a saturating count of the slots that left the path's drive
outputs with a limited value, and ``ID`` bits 7:4 read 0 in release 1.1 and
1 with the counters. The specification ("Clip counters",
"Functional ECO of release 1.2") and the interface ("Revisions", "Clip
counters") give the behaviour and which build has the register. The RTL,
model and testbench changes are patches in eco/clip_count/, which make
applies to a copy in build/clip_count/src. ``make eco-clip-count`` builds the
change on the routed block of release 1.1. It synthesizes the patched copy
with the flow's settings, finds the changed registers by value, copies their
cones (joined to matching base gates), sweeps the dead gates, places, clocks
and stitches the new registers, routes, repairs, fills and writes the final
database and GDS. Its sign-off configuration is
signoff/pbs_clip_count.toml, with the same locked limits and its own goals.

The ECO as released differs from r32's (:doc:`r32_clip_count`) in these
points, all of which r34 ran (:doc:`r33_r34_clip_count`):

* The RTL patch registers the main I and Q clip flags apart beside
  ``main_round`` and ORs them on the next edge, so the new logic in that
  cycle is one compare, as sat() already makes. The patch is 484 cells (442
  gates, 42 registers) and sweeps 232 gates. The bench passes 17 of 17
  items and the mutants 29 of 30 and 19 of 20 on the patched copy.
* New registers sit beside their fan-in, and a new cell is pulled by its
  inputs' drivers and its outputs' loads only, not by every pin of a reset.
* Repairs hold every start cell's width. Setup is repaired first with the
  start cells held (new cells sized, buffers added) and then by
  threshold-voltage swaps alone, and a start cell that a repair sizes takes
  its size back. r34 swapped 38 start cells and resized none.
* The swept gates are listed under ``frozen.except`` (``make eco-except``
  writes them), because the frozen check counts a removed cell as a
  placement change.
* The route of the repairs is clean on the first try, with no shape within
  the LEF's spacing of the trunk.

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
  (the skew schedule of release 1.2), an empty signoff/pending and the
  documents.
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
  2026-12-25 and took 193 minutes. It gives ``SIGNOFF PASS pbs: 28 passed``
  and ``SIGNOFF PASS pbs_clip_count: 29 passed`` by itself, and all 37 of
  the level's steps pass. Its base databases
  are byte for byte r29's and its ECO's final database is byte for byte
  r34's, so the release runs above judged what the release commit builds.
  Both configurations' views equal the committed ones, and ``--record``
  left runs/signoff.csv unchanged.

Figures
-------

r35 rebuilt r34's final database byte for byte and read the same figures.
Where r34's own figure was not read, r35's is given and named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r28, r29)
     - release 1.2 (r34)
     - ECO goal
   * - throughput (bench ``workload``)
     - 2.0 samples per cycle
     - 2.0 samples per cycle, on the patched copy
     -
   * - setup at SS / TT / FF (func)
     - +1.0 / +137.6 / +211.0 ps
     - +1.0 / +137.6 / +211.1 ps
     -
   * - worst setup path at SS (func)
     - window RAM loop of path 0, pass 0 (r29, r35)
     - the same path (the release run on r34's build, r35)
     -
   * - setup at SS (shift)
     - +4,708.8 ps
     - +4,710.7 ps
     -
   * - hold at SS / TT / FF
     - +24.0 / +13.7 / +4.8 ps
     - +14.1 / +14.4 / +5.0 ps
     -
   * - cells synthesized / placed
     - 52,330 / 55,973
     - 52,789 / 56,292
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
   * - die
     - 182.423 × 114.824 um, 20,947 um²
     - unchanged (the frozen check passes)
     -
   * - scan
     - 16 chains of 357 and 358 flops, 2 lockup latches, shift simulation
       on the routed netlist passes
     - 16 chains of 359 and 360 flops, 2 lockup latches, shift simulation
       on the routed netlist passes
     -
   * - insertion through the root gate at SS / FF
     - 335.1 / 220.1 ps
     - 337.4 ps / not read (220.9 ps in r35)
     -
   * - clock pin slew at TT
     - 44.1 ps
     - not read (44.1 ps in r35)
     -
   * - unscheduled skew at SS
     - 50.4 ps
     - 52.1 ps
     -
   * - port register skew at SS
     - 30.4 ps
     - 30.8 ps
     -
   * - macro pins over 15 ps from intent at SS
     - 0 of 32, worst 11.5 ps
     - 0 of 32, worst 12.2 ps
     -
   * - IR drop VDD / VSS
     - 2.09% / 1.65%
     - 2.09% / not read (1.65% in r35)
     -
   * - idle standard-cell power
     - 6.57% (1.61 against 24.52 mW)
     - 6.59% (1.62 against 24.60 mW)
     -
   * - power at SS / macros
     - 186.1 / 160.2 mW
     - 186.2 mW / not read (160.2 mW in r35)
     -
   * - SLVT share / hold buffers
     - 10.6% / 2.00%
     - 10.7% / 2.02%
     -
   * - mutants, all / control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     -
   * - coverage lines / branches
     - 100.0% / 100.0%
     - passes (100.0% / 100.0% in r35)
     -

Weaknesses
----------

* Setup at SS keeps release 1.1's margin of 1.0 ps, on the same path. In
  r35's sign-off report of the ECO build the worst setup path at SS (func)
  runs from ``rdata_out[16]`` to ``wdata_in[20]`` of
  ``u_path0.gen_pass[0].u_pass.u_window_ram.u_macro``, the read-merge-write
  loop of path 0, pass 0, at +1.012 ps, as in the base (+0.968 ps). The
  ECO's own worst path before its repairs were routed was 0.5 ps short at
  ``slot_clipped`` (r34's setup step), and after routing no new path is the
  worst. A later ECO has as little room.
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

Release 1.2 is commit c308676.

Release 1.3
===========

Release 1.3 adds the three-pass derivative ``pbs_3pass`` beside releases 1.1
and 1.2. It is release 1.2's function (the clip counters, ``ID`` revision 1)
at ``PASSES`` 3: 20 macros (8 of 128x64, 12 of 64x64), ``ID`` 0x5042_5313,
in an outline of its own, with its own locked limits (the base's, with a die
of at most 24,400 um² and an aspect of 1.55 to 1.65). Releases 1.1 and 1.2
rebuild byte for byte from the same commit. All three configurations give
``SIGNOFF PASS`` under the release bars at the release commit 2179e44, and
signoff/pending is empty.

The derivative
--------------

The specification ("Three-pass derivative", "Size and outline of the
derivative", "Skew schedule of the derivative") and the interface
("Three-pass derivative") give what differs from release 1.2. Its source is a
copy: make applies the clip-count patches and then the derivative's own
(derivative/3pass/: ``PASSES`` 3 in the RTL and the reference model, bench
additions), regenerates the vectors in build/3pass/src and writes a
design.json for it. rtl/, constraints/, model/, tb/, flow/'s settings and
eco/clip_count/ are as release 1.2 left them. The derivative's outline, skew
schedule and flow settings are files of its own.

Its layout runs the base's scripts with its own settings, each off by default
so that the base rebuilds as before: the east half of the trunk on a drive of
its own beside the root gate, window read clocks hung from their pass gates'
outputs through a ``BUFx12f`` and aimed at −80 ps, the last swaps allowed to
take launching registers, and the refit of macro clock pins after the ECO's
routes. How each came about is in :doc:`r36_r40_3pass_clock_tree`,
:doc:`r41_3pass` and :doc:`r42_3pass_refit`. The design review's rows 50 to
62 give the findings on the derivative's plan and runs and what covers each.

What was run
------------

* r36 to r42: the derivative built stage by stage in a development build,
  ending with r42's sign-off run, ``SIGNOFF PASS pbs_3pass: 29 passed``, and
  its own checks.
* r43 (:doc:`r43_make_signoff`): ``make signoff`` from a clean clone of
  2179e44 with build/ empty, the base on eight threads and the derivative
  beside it on seven. It started 07:42 UTC on 2026-12-26 and took
  201 minutes. It gives ``SIGNOFF PASS`` for ``pbs`` (28 passed),
  ``pbs_clip_count`` (29 passed) and ``pbs_3pass`` (28 passed), and
  every one of the level's 38 steps passes. The base's databases
  (``5_2_route_noeco.odb``, ``5_2_route.odb``, ``5_route.odb``,
  ``6_final.odb``) and the ECO build's final database are byte for byte
  r35's, and the derivative's
  routed database before its ECO is byte for byte r41's and its final
  database byte for byte r42's. Every build's views equal the committed ones,
  and ``--record`` left runs/signoff.csv unchanged.
* ``signoff run signoff/NAME.toml --release`` for ``pbs`` (-j 3),
  ``pbs_3pass`` (-j 4) and ``pbs_clip_count`` (-j 5) at 2179e44 in the
  project's workspace, with build/ holding r43's builds, while r43's later
  steps ran:

  ::

      SIGNOFF PASS pbs: 30 passed; not applicable: frozen, antenna, levels, faults
      SIGNOFF PASS pbs_3pass: 30 passed; not applicable: frozen, antenna, levels, faults
      SIGNOFF PASS pbs_clip_count: 31 passed; not applicable: antenna, levels, faults

  The lock, rebuilt and record checks passed in each. The status lines are
  in runs/release_1.3_signoff.txt.

Figures of the derivative
-------------------------

From r43's sign-off run of ``pbs_3pass`` and its own checks, which read the
same figures as r42's (the final database is the same).

.. list-table::
   :header-rows: 1

   * - figure
     - ``pbs_3pass`` (r43)
     - limit
   * - cells synthesized / placed
     - 58,375 (planned about 59,000) / 62,406, 20 macros
     - at most 120,000 synthesized
   * - die, aspect, starting utilization
     - 196.265 × 123.475 um, 24,234 um², 1.590; 52.8% at floorplan
     - at most 24,400 um², 1.55 to 1.65; 52%
   * - setup, func, SS / TT / FF
     - +4.8 / +141.3 / +210.1 ps
     - no violation
   * - hold, func, SS / TT / FF
     - +20.8 / +12.7 / +3.7 ps
     - no violation
   * - setup, shift, SS / TT / FF
     - +4,710.6 / +4,814.2 / +4,869.4 ps
     - no violation
   * - hold, shift, SS / TT / FF
     - +15.4 / +12.7 / +3.7 ps
     - no violation
   * - insertion through the root gate, SS / FF (clock report)
     - 321.7 / 208.6 ps
     - at most 350 ps
   * - skew among unscheduled registers at SS (clock report)
     - 58.2 ps
     - at most 80 ps
   * - port register skew at SS, clock pin slew at TT
     - 34.3 ps, 38.9 ps
     - at most 40.7 ps, 60 ps
   * - worst schedule offset at SS (clock report)
     - 11.3 ps, 40 of 40 macro clock pins within 15 ps
     - 15 ps
   * - static IR drop, VDD / VSS
     - 1.74% / 1.63%
     - at most 3%
   * - idle standard-cell power at SS
     - 6.40% (1.78 against 27.88 mW)
     - at most 15%
   * - SLVT share, hold-buffer area
     - 11.4%, 2.17%
     - at most 28%, under 10%
   * - power at SS on the workload
     - 226.7 mW, 197.3 mW of it the macros
     - reported
   * - scan
     - 16 chains of 416 and 417 flops, 2 lockup latches, shift simulation
       of the routed netlist passes
     - 16 chains within one flop
   * - bench
     - 12 runs pass, 2.0 samples per cycle, mutants 30 of 30 and 19 of 20,
       coverage 100.0% of lines and branches
     - 2.0; at least 26 of 30 and 14 of 20; 90%

The worst setup path at SS runs from ``u_config.log_l[7]`` to
``u_path0.gen_pass[2].u_pass.floored[11]`` (+4.8 ps); its capture clock
arrives about 79 ps before its launch clock, and threshold-voltage swaps of
its cells and of the launching registers close it. The worst hold at FF, in
both modes, runs from ``u_path1.u_lookahead.previous_sample[27]`` into
``u_path1.u_lookahead.u_bank3.u_macro`` (+3.7 ps). Figures through the macros
are estimates, because the fakeregfile models have a typical view only.

Weaknesses
----------

* Hold at FF into the lookahead macros has 3.7 ps to spare, in both modes:
  the risk that the plan named for 20 macros. The ECO repairs hold to a 5 ps
  margin before routing.
* The worst setup path at SS (+4.8 ps) keeps a capture clock about 79 ps
  early of its launch clock; it closes by swaps, not by the tree.
* The refit reroutes the tap nets that its changed cells hang on, which
  moves the other pins on them: after it, four pins sit outside the ECO's
  own windows (worst −11.3 ps), inside the clock report's 15 ps.
* The frozen bench of releases 1.1 and 1.2 holds both resets low from
  time 0, so the reset synchronizers' asynchronous set is modelled only by
  start values; the derivative's bench starts the resets released.
* The refit step repeats the trim's per-pin preamble (12 lines, which the
  duplicates tool shows); it was left so that the trim, which the base
  runs, did not change after the release build started.

What was not run
----------------

* LVS with the flow's ``make lvs``, which fails as installed; the sign-off
  command's lvs check ran.
* Metal density fill: the flow's ASAP7 platform has no fill rules.
* The macros' layouts: the fakeregfiles are empty cells in the GDS, and their
  timing and power views are typical only.
* Timing at the chip level with the views of any build.

Release 1.3 is commit 2179e44.

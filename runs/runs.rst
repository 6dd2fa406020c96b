Runs
====

Each row is a run that decided something. Slack is in ps. Area is the
standard-cell area without macros or taps, unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 10 10 10 10 8 8 12

   * - run
     - what
     - stage reached
     - WNS SS
     - TNS SS
     - WNS FF
     - hold
     - overflow
     - DRC
     - area (um²)
   * - r01
     - trial synthesis, 3 and 2 passes
     - synthesis
     - not timed
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 12,316.7 and 10,620.8 with macros
   * - r02
     - first placement, 2 passes
     - detailed placement
     - −19.5
     - −217.3
     - +200.9
     - not repaired
     - 0 (trial global route)
     - not run
     - 7,032
   * - r03
     - mutants on the RTL bench
     - RTL simulation
     - none
     - none
     - none
     - none
     - none
     - none
     - none

   * - r04
     - trial stock clock tree and global route
     - global route
     - −47.7
     - −4,910
     - +187.4
     - +24.5 SS, +4.3 FF
     - 0
     - not run
     - not read

   * - r05
     - placement with stitched scan chains
     - detailed placement
     - −17.4
     - −169.6
     - +202.2
     - not repaired
     - not run
     - not run
     - 7,017

   * - r06
     - own trunk, skew schedule, global route
     - global route
     - −22.6
     - −144.7
     - not read
     - +9.4 (flow's metric)
     - 0
     - not run
     - 7,619 with taps

   * - r07
     - first routed database, first full sign-off run
     - GDS, sign-off
     - −33.3
     - −757.4
     - met
     - met
     - 0
     - 0 (router), 5 (deck, M6.W.3)
     - 7,463

   * - r08
     - reordered clock schedule, routed GDS, full sign-off run
     - GDS, sign-off
     - −29.2
     - −672.1
     - +212.1
     - −14.7 FF, −3.0 TT
     - 0
     - 0
     - 7,533

   * - r09
     - frozen outline, new grid, clock fixes, timing ECO (pilot)
     - GDS, sign-off
     - −30.2
     - not read
     - +201.1
     - −32.0 FF, −20.3 TT, −13.5 SS
     - 0
     - 0
     - 7,358

   * - r10
     - first ``make signoff`` from a clean checkout
     - GDS, views, sign-off, own checks
     - −9.9
     - −76.7
     - +207.7
     - met (+0.9 FF)
     - 0
     - 3 markers (trunk spacing)
     - 7,360

   * - r11
     - second ``make signoff``; the ECO's second route failed
     - GDS, views, sign-off, own checks
     - −26.5
     - −237.3
     - not read
     - −12.5 SS, −8.7 TT, −6.4 FF
     - 0
     - 0
     - 7,351

   * - r12
     - r11's database with the ECO's first round, stages by hand
     - GDS, views, sign-off
     - −7.2
     - not read
     - not read
     - met (+0.9 FF)
     - 0
     - 3 markers (trunk spacing)
     - 7,360

   * - r13
     - both ECO rounds on r11's database (c277182's ECO route)
     - GDS, sign-off slack, routing, clocks
     - −18.7 (first round −7.3)
     - −278.8
     - not read
     - not read
     - 0
     - 3 markers (trunk spacing)
     - not read

   * - r14
     - ``make signoff`` at c277182; the second round kept
     - GDS, views, sign-off, own checks
     - −18.7
     - −278.8
     - +207.8
     - met (+5.0 FF)
     - 0
     - 3 markers (trunk spacing)
     - 7,362

   * - r15
     - ``make signoff`` at 08a8658, release 1.0; the first round kept
     - GDS, views, sign-off, own checks
     - −7.3
     - −22.0
     - +206.9
     - met (+0.7 FF)
     - 0
     - 3 markers (trunk spacing)
     - 7,360

   * - r16
     - level from r15's placement at f54ff13: read clocks fitted and trimmed, trunk rule 0.104 um
     - GDS, views, sign-off, own checks
     - −6.9
     - −15.6
     - +212.9
     - met (+4.3 FF)
     - 0
     - 0 (clock slew 61.1 ps at TT)
     - 7,367

   * - r17
     - ``make signoff`` at 00ba80a; the ECO stopped at insertion 364.9 ps
     - GDS and sign-off without the ECO
     - −27.3
     - −413.3
     - +203.0
     - −1.0 FF
     - 0
     - 0 (clock slew 60.8 ps at TT)
     - 7,360

   * - r18
     - ``make signoff`` at 01ebc76 and c071453; trunk guides as r17's
     - stopped in detailed routing
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read

   * - r19
     - ``make signoff`` at aa51d7d; leaf split, the trunk rerouted open by the ECO
     - GDS, views, sign-off, own checks
     - −30.6
     - −470.6
     - not read
     - −18.5 FF
     - 0
     - trunk open, 1 Min_Area marker
     - not read

   * - r20
     - ``make signoff`` at a731f88; the trunk held as special wires through the ECO's route
     - GDS, views, sign-off, own checks
     - −4.7
     - −7.5
     - +212.9
     - +4.8 FF
     - 0
     - 1 M6 spacing marker beside the trunk
     - 7,368.6

   * - r21
     - ``make signoff`` at 8828c2b; a delay cell before each early buffer that may not land late
     - stopped in the ECO's first route, superseded by r22 and r23
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read

   * - r22
     - ``make signoff`` at 1061e9f; r21's change and a larger special copy of the trunk
     - stopped in the flow's detailed route, superseded by r23
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read

   * - r23
     - ``make signoff`` at 7f0d1a6; r21's change and obstructions beside the trunk
     - the ECO's first route did not finish (23 violations after every data net was rerouted); stopped
     - not read
     - not read
     - not read
     - not read
     - 0
     - 23 router violations in the ECO
     - not read

   * - r24
     - ``make signoff`` at b75b7f9; the delay cell and the clearance rule together
     - stopped in the flow's placement, superseded by r25 and r26 (the trim's new aim)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read

   * - r25
     - ``make signoff`` at 99292c7; r24's flow and the trim's early aim
     - stopped in the flow's placement, superseded by r26 (review row 35)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read

   * - r26
     - ``make signoff`` at fa18a53; the delay cell, the clearance rule on every rerouted net and the trim's early aim
     - stopped in the flow's detailed route: the same ECO steps on the ECO experiment's database of r20 read −14.0 ps at SS with the rule on every rerouted net (runs/r26_trunk_clearance.rst)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read

   * - r27
     - ``make signoff`` at b89cc2a; the rule for the nets near the trunk, with a reroute after the route check
     - stopped in the flow's detailed route, superseded by r28 (review row 38)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read

   * - r28
     - ``make signoff`` at 0fac31f; the clearance rule near the trunk, with a route left too close refused
     - GDS, views, sign-off, own checks; release 1.1
     - +1.0
     - 0
     - +211.0
     - +4.8 FF
     - 0
     - none
     - 7,369.0

   * - r29
     - ``make signoff`` at 5cfafbc from a clean clone; release 1.1 rebuilt, the ECO's start database
     - GDS, views, sign-off (SIGNOFF PASS), own checks
     - +1.0
     - 0
     - +211.0
     - +4.8 FF
     - 0
     - none
     - 7,369.0
   * - r30, r31
     - trials of the clip-count ECO on r29's databases
     - first route of the patch; repairs not routed
     - not read
     - not read
     - not read
     - not read
     - none
     - none
     - not read
   * - r32
     - ``make eco-clip-count`` on r29's final database, resumed by phase
     - final database with 96 router markers; trial sign-off run
     - see record
     - see record
     - see record
     - see record
     - none
     - 96 markers
     - see record
   * - r33
     - ``make eco-clip-count`` on r29's final database, main flags split
     - stopped at the design-rule step: four start inverters sized
     - not read
     - not read
     - not read
     - not read
     - none
     - none
     - not read
   * - r34
     - ``make eco-clip-count`` on r29's final database, resumed by phase
     - ECO build, views, sign-off (SIGNOFF PASS pbs_clip_count), own checks
     - +1.0
     - 0
     - +211.1
     - +5.0 FF
     - 0
     - none
     - 7,409.3
   * - r35
     - ``make signoff`` at c308676 from a clean clone; release 1.2's level run
     - base and ECO, views, both sign-off runs (SIGNOFF PASS), own checks
     - +1.0 (both)
     - 0
     - +211.0 base, +211.1 ECO
     - +4.8 FF base, +5.0 FF ECO
     - 0
     - none
     - 7,369.0 base, 7,409.3 ECO
   * - r36
     - ``pbs_3pass``: first synthesis, outline, placement, first clock tree
     - clock tree
     - -44.5 at placement
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 7,847.6 at placement
   * - r37 to r40
     - ``pbs_3pass``: east trunk, pass gates, read clock buffers and their trim
     - global route (r37, r40)
     - -38.7 at global route (r40)
     - -1,346.6 (r40)
     - not timed
     - met (r40)
     - 0
     - none
     - not read
   * - r41
     - ``pbs_3pass``: routing, timing ECO with register swaps, views, sign-off (SIGNOFF PASS)
     - GDS and sign-off
     - +5.4
     - 0
     - +210.3
     - +3.7 FF
     - 0
     - none
     - 8,253.6
   * - r42
     - ``pbs_3pass``: the ECO's macro clock pins refitted after its routes, sign-off (SIGNOFF PASS)
     - GDS and sign-off
     - +4.8
     - 0
     - +210.1
     - +3.7 FF
     - 0
     - none
     - 8,253.6
   * - r43
     - ``make signoff`` of release 1.3 from a clean clone: base, clip-count ECO and ``pbs_3pass`` (SIGNOFF PASS, 3 of 3)
     - GDS and sign-off
     - +1.0 base, +1.0 ECO, +4.8 ``pbs_3pass``
     - 0
     - +211.0, +211.1, +210.1
     - +4.8, +5.0, +3.7 FF
     - 0
     - none
     - 7,369.0, 7,409.3, 8,253.6
   * - r44
     - ``pbs_3pass`` laid out again with 62 spare clusters (992 spares), timing ECO, views, sign-off (SIGNOFF FAIL: slack, electrical, rebuilt)
     - GDS and sign-off
     - −5.3
     - −31.1
     - +213.9
     - +4.4 FF
     - 0
     - none
     - 8,353.0
   * - r45
     - clear-on-read ECO in metal on r44's layout: 89 spares, frozen and equivalence pass, clear path −300.1 at SS
     - GDS and partial sign-off
     - −300.1
     - not read
     - +212.6
     - +4.9 FF
     - 0
     - none
     - 8,353.0 and 89 spares used
   * - r46
     - r44's swap result closed by the ECO's new tail (one net split, three launch clock buffers swapped), final, views, sign-off (fails only on r44's pending rows, removed)
     - GDS and sign-off
     - +5.8
     - 0
     - +213.9
     - +4.7 FF
     - 0
     - none
     - 8,353.2
   * - r47
     - clear-on-read ECO with a register stage on r46's layout, four tries: 170 spares, routed with no violation; third try −112.6 with frozen and equivalence passing, fourth −65.6 on 23 endpoints
     - GDS and partial sign-off
     - −65.6
     - not read
     - +213.9
     - +4.1 FF
     - 0
     - none
     - 8,353.2 and 170 spares used
   * - r48
     - the base and the clip-count build rebuilt from a clean clone of 33e1a6d, without checks: every database and netlist byte for byte r43's
     - GDS
     - as r43
     - as r43
     - as r43
     - as r43
     - 0
     - as r43
     - as r43
   * - r49
     - ``pbs_3pass`` with spares rebuilt from a clean clone of 194dcbf by scripts/signoff_3pass.sh: SIGNOFF PASS, views, netlist and GDS equal to r46's
     - GDS and sign-off
     - +5.8
     - 0
     - +213.9
     - +4.7 FF
     - 0
     - none
     - 8,353.2

   * - r50
     - the three builds rebuilt from a clean clone of 8ac90fa, and the root-gate ECO on each (the clk_frm reset out of the root gate's enable, port skew swaps): ``pbs`` and ``pbs_clip_count`` SIGNOFF PASS, ``pbs_3pass`` OPEN on port skew (34.0 ps in shift mode); the clear-on-read ECO on it −67.4
     - GDS and sign-off
     - +1.0, +1.0, +5.8
     - 0
     - +211.0, +211.1, +213.9
     - +4.8, +5.0, +5.0 FF
     - 0
     - none
     - as r43 and r46
   * - r51
     - the clear-on-read ECO on r50's derivative, traced to the route of the root-gate ECO's two nets (the swaps change nothing), and its restart sum's inverter moved off the carry: −23.8 on 20 endpoints (was −67.4), SIGNOFF OPEN; its own clock report and four-state simulation fail
     - GDS and sign-off
     - −23.8
     - −237.8
     - +213.9
     - +4.9 FF
     - 0
     - none
     - 8,353.2 and 170 spares used
   * - r52
     - the clear-on-read ECO with its flip-flops on leaves of registers, not on the inputs of the configuration's clock gates, the hold through its own buffers and the restart in one-cell gates, and the RTL patch's declarations ahead of their use: its own clock report (58.9 ps) and four-state simulation pass; −22.4 on 12 endpoints, SIGNOFF OPEN
     - GDS and sign-off
     - −22.4
     - −145.2
     - +213.9
     - +3.7 FF
     - 0
     - none
     - 8,353.2 and 167 spares used
   * - r53
     - bench test ``reset_dfe`` with a clk_dfe reset on the edge after an APPLY's restart: the restart flag kept through reset is caught in all four builds' benches
     - RTL simulation
     - none
     - none
     - none
     - none
     - none
     - none
     - none
   * - r54
     - the clear-on-read ECO routed inside a fence of obstructions beside the clock nets on the way to port registers, after the derivative was rebuilt: port register skew 33.9 (r52 34.3); 9 such clock nets still gain a neighbour (r52 16), so the ECO's coupling check fails; −21.2 on 16 endpoints, SIGNOFF OPEN
     - GDS and sign-off
     - −21.2
     - −156.5
     - +213.9
     - +4.2 FF
     - 0
     - none
     - 8,353.2 and 167 spares used

Figures from r07 on are the sign-off command's, on its own extraction. The
command writes runs/signoff.csv with ``--record``.

Records: :doc:`r01_trial_synthesis`, :doc:`r02_placement`, :doc:`r03_mutants`,
:doc:`r04_trial_tree`, :doc:`r05_scan`, :doc:`r06_clock_tree`,
:doc:`r07_first_signoff`, :doc:`r08_signoff`, :doc:`r09_closure`,
:doc:`r10_make_signoff`, :doc:`r11_make_signoff`, :doc:`r12_eco_first_round`,
:doc:`r13_eco_trial`, :doc:`r14_make_signoff`, :doc:`r15_make_signoff`,
:doc:`release_1.0`, :doc:`r16_clock_trim`, :doc:`r17_r18_trunk_layers`, :doc:`r19_make_signoff`,
:doc:`r20_make_signoff`, :doc:`r26_trunk_clearance`, :doc:`r28_make_signoff`, :doc:`release_1.1`,
:doc:`r29_make_signoff`, :doc:`r30_r31_clip_count_trials`, :doc:`r32_clip_count`,
:doc:`r33_r34_clip_count`, :doc:`release_1.2`, :doc:`r35_make_signoff`,
:doc:`r36_r40_3pass_clock_tree`, :doc:`r41_3pass`, :doc:`r42_3pass_refit`, :doc:`release_1.3`,
:doc:`r43_make_signoff`, :doc:`r44_3pass_spares`, :doc:`r45_read_clear`,
:doc:`r46_3pass_closed`, :doc:`r47_read_clear_stage`,
:doc:`r48_base_rebuild`, :doc:`r49_3pass_clean`, :doc:`r50_root_gate`,
:doc:`r51_read_clear_sum`, :doc:`r52_read_clear_clock`,
:doc:`r53_reset_after_apply`, :doc:`r54_read_clear_fence`.

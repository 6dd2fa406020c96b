# Rameswaram-PBS

Rameswaram-PBS is a dual-path Doherty peaking-branch turn-on shaper. For each
of two transmit paths it delays the samples in a 1,024-sample lookahead buffer,
computes a gate waveform from their envelope ahead of time, and drives the main
amplifier with a gained copy and the peaking amplifier with a rotated, gated
copy, both on the same cycle at a fixed latency. It is one flat ASAP7 block,
`pbs`, at 1228.8 MHz, taking two complex samples per cycle.

![pbs: the two macro rows, the logic band between them and the M8/M9 grid](runs/r28_final.png)

The picture shows the final layout of r28, the level run of release 1.1:
path 0's eight macros along the north edge and path 1's along the south edge
(light), the standard cells of the logic band between them, and the M8 and
M9 supply straps over everything.

The block is **signed off** in release 1.1 (runs/release_1.1.rst), built by
`make signoff` at commit 0fac31f (run r28), whose views are the ones in
views/. In r28 every check of the sign-off command passed except the
comparison of views/, which then held release 1.0's views, and two open
items that no longer failed. The release commit takes in r28's views and
empties `signoff/pending`, and at that commit
`signoff run signoff/pbs.toml --release` on r28's build gives
`SIGNOFF PASS pbs: 29 passed`. All 21 of the project's own steps in r28
passed. r29, `make signoff` of the release record's commit from a clean
clone, gives `SIGNOFF PASS pbs: 28 passed` by itself, with every own step
passing, views equal to the committed ones and every figure equal to r28's
(runs/r29_make_signoff.rst). Since release 1.0 the
ECO fits each macro clock pin into a window of the skew schedule, keeps a
delay cell before each window read clock's buffer, trims the pins by
threshold-voltage swaps with the window read clocks aimed at the early bound
of their windows, splits the long clock leaf that broke the slew limit at
TT, keeps the trunk's wire through its route, and spaces the rerouted nets
near the trunk from it (runs/r16_clock_trim.rst, runs/r20_make_signoff.rst,
runs/r26_trunk_clearance.rst).

Release 1.2 (tag v1.2, commit c308676) adds a clip counter to each path by a
functional ECO on release 1.1's routed block, signed off with its own
configuration, and hands off its views in views/clip_count/ (see "Release
1.2" below).

## Targets and measured figures

Release 1.1's figures are from r28, the level run of commit 0fac31f from a
clean clone, which r29 repeated figure for figure. Release 1.2's are from
r34, the clip-count ECO on r29's final database, its sign-off run
(`SIGNOFF PASS pbs_clip_count`) and the project's own checks on its build
(runs/r33_r34_clip_count.rst). `python3 scripts/integration_figures.py
--level-log LOG` prints them from the run's outputs.

| target | limit | release 1.1 (r28, r29) | release 1.2 (r34) | state, 1.1 / 1.2 |
|---|---|---|---|---|
| throughput | 2 samples per cycle | 2.0 | 2.0 (bench `workload` on the patched copy) | met / met |
| setup, both modes, SS/TT/FF | no violation | SS +1.0 ps, no failing endpoint; TT +137.6 ps, FF +211.0 ps; shift +4,708.8 ps at SS | SS +1.0 ps (the base's macro path), no failing endpoint; TT +137.6 ps, FF +211.1 ps; shift +4,710.7 ps at SS | met / met |
| hold, both modes, SS/TT/FF | no violation | SS +24.0 ps, TT +13.7 ps, FF +4.8 ps | SS +14.1 ps, TT +14.4 ps, FF +5.0 ps | met / met |
| size | about 50,000 placed cells | 52,330 synthesized cells, 16 macros; 55,973 cells placed and routed, taps included | 52,789 synthesized cells; 56,292 placed; the ECO adds 551 cells, removes 232 and moves none | met / met |
| outline | at most 20,950 um², 1.55 to 1.65 | 182.423 × 114.824 um, 20,947 um², 1.589 | unchanged (frozen outline passes) | met / met |
| starting utilization | 52% | 52.7% at floorplan | not applicable (the ECO keeps the floorplan) | met / n/a |
| SLVT share | at most 28% of cells | 10.6% | 10.7% | met / met |
| hold buffers | under 10% of cell area | 2.00% | 2.02% | met / met |
| scan | 16 chains within one flop | 16 chains of 357 and 358 flops, 2 lockup latches; shift simulation on the routed netlist: passes | 16 chains of 359 and 360 flops, 2 lockup latches; shift simulation on the routed netlist passes | met / met |
| clk_dfe insertion through the root gate | at most 350 ps | 335.1 ps at SS, 220.1 ps at FF | 337.4 ps at SS | met / met |
| clock pin slew | at most 60 ps at TT | 44.1 ps | the sign-off run's clock check passes; figure not read | met / met |
| skew among unscheduled registers | at most 80 ps | 50.4 ps at SS | 52.1 ps at SS | met / met |
| port register skew | within 5% of the period of the mean | 30.4 ps at SS (limit 40.7) | 30.8 ps at SS (limit 40.7) | met / met |
| scheduled offsets | within 15 ps of intent at SS | all 32 macro pins within 11.5 ps; the clock report passes | all 32 macro pins within 12.2 ps; the clock report passes | met / met |
| idle standard-cell power | at most 15% of full load at SS | 6.57% (1.61 mW against 24.52 mW) | 6.59% (1.62 mW against 24.60 mW) | met / met |
| power at SS | reported | 186.1 mW, 160.2 mW of it the macros as the limits count them | 186.2 mW |  |
| static IR drop | at most 3% per rail | 2.09% on VDD, 1.65% on VSS | 2.09% (sign-off run) | met / met |
| routing and DRC | no marker | no marker and no open; DRC deck clean | no marker and no open; DRC deck clean | met / met |
| bench mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | met / met |
| bench coverage | 90% of lines and branches | 100.0% and 100.0% | passes in the sign-off run | met / met |

The setup margin at SS is 1.0 ps, on the path from
`u_path0.u_drive.u_weight_im_q.sum_row[5]` to `product[31]`, whose capture
register is clocked 70 ps before its launch register. The window read clocks
land 9.2 to 11.5 ps early of their intent at SS, close to the 12 ps of their
windows, and at FF four schedule rows are more than 15 ps off their intent
(20.5 ps at most), where the limit applies at SS only.

## RTL freeze

The RTL is frozen at commit 96bbffe. From here on an RTL change needs a reason
from a report, a review or a failing test, and the run record that gives it.
The frozen RTL synthesizes to 52,346 cells which, with the 16 macros, take
10,560.8 um² (r06). At 52% utilization and 1.6:1 that gives a core of
180.263 × 112.664 um (20,309 um²) and, with a 1.08 um margin, a die of
182.423 × 114.824 um (20,947 um²). The limits now hold this outline, and the layout uses it from r09 on.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes (reStructuredText) |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macro_models/` holds the macros' simulation models |
| `model/` | the reference model, the vector generator and the gate shape check |
| `tests/cases/` | vectors generated by `model/gen_vectors.py` |
| `tests/four_state/`, `tests/power/` | the four-state bench and the power simulation tops |
| `tb/` | the self-checking top-level testbench and its run list |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | OpenROAD-flow-scripts configuration, the project's Tcl hooks and the skew schedule |
| `eco/clip_count/` | release 1.2: the RTL, model and testbench patches and the functional ECO's scripts |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | run table and records |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the RTL bench, the mutants and coverage through `signoff`, the lock,
design and bench checks of the clip-count ECO's configuration on the patched
copy, the flow from synthesis through global placement with its checks, the
early sign-off run on the placed database, and the floorplan check (also on a
damaged copy, which it must refuse).

The full sign-off of the level is:

    make signoff

It rebuilds the layout from nothing in build/flow up to detailed routing,
runs the timing ECO on the routed database (`make flow-eco`, below), finishes
the GDS, builds and checks the hand-off views, runs
`signoff run signoff/pbs.toml --record` in full, and then the project's own
checks, each with the bad input that it must refuse: the clock report and
the skew table, the scan shift simulation on the routed netlist, the
four-state simulation, the SLVT, hold-buffer and utilization check, and the
idle power check. It then runs the clip-count ECO of release 1.2 on the
routed database (below), builds and checks its views, runs
`signoff run signoff/pbs_clip_count.toml --record`, and the same own checks
on the ECO build. It runs outside CI. The base part took 107 min on eight
threads in r28 and 123 min in r29. Other targets:

    make cases            regenerate tests/cases from the reference model
    make lint             Verilator lint of the RTL
    make bench            the twelve bench runs on the RTL
    make place            the flow through detailed placement
    make flow-cts-only    the clock tree stage again, from the placed database
    make flow-grt-only    global routing alone, to judge before detailed routing
    make flow-detail-only detailed routing and fill
    make flow-final-only  the final report and the GDS
    make flow-route-stage the flow up to detailed routing, without fill
    make flow-eco         the timing ECO on the routed database (flow-eco-bad must fail)
    make views            the hand-off views in build/views
    make views-check      the views against the RTL ports and the block's own timing (views-check-bad must fail)
    make skew-table       doc/skew_schedule.rst from the clock report (skew-table-bad must fail)
    make clock-report     insertion, skew and schedule at SS and FF (clock-report-bad must fail)
    make clock-chain      the arrival chain of every macro clock pin at SS, from the trunk driver
    make scan-sim-final   scan shift simulation on the routed netlist (scan-sim-final-bad must fail)
    make idle-power       idle against full-load power at SS (idle-power-bad must fail)
    make checks           four-state simulation, SLVT share, hold buffers, utilization
    make eco-copy         the patched copy of release 1.2 in build/clip_count/src
    make eco-synth        synthesis of the patched copy with the flow's settings
    make eco-clip-count   the functional ECO on build/flow's 6_final.odb, in phases
                          (eco-clip-count-patch, -route, -repair, -route-repairs, -finish)
    make eco-views        the views of the ECO build in build/clip_count/views, checked
    make eco-except       the patch step's swept gates into signoff/pbs_clip_count.toml's frozen.except

Make `build/` a link to a folder outside the checkout if you want build
results to survive a fresh checkout.

## Release 1.2: clip counters by functional ECO

Release 1.2 adds `CLIPS` to each path (path offset 0xC), a saturating count
of the slots that left the drive outputs with a limited value, and a
revision in `ID` bits 7:4 (0 in release 1.1, 1 with the counters). The
specification ("Clip counters", "Functional ECO of release 1.2") and
doc/interface.rst ("Revisions", "Clip counters") give the behaviour and which
build has the register. The base design stays frozen: rtl/, constraints/,
flow/ and tb/ are unchanged, and make still rebuilds release 1.1. The RTL,
model and testbench changes are patches in eco/clip_count/, applied to a copy
in build/clip_count/src, and `make eco-clip-count` builds the change on the
routed block of release 1.1 as an ECO: it synthesizes the patched copy with
the flow's settings, finds the changed registers by value, copies their cones
(joined to matching base gates), sweeps the dead gates, places, clocks and
stitches the new registers, routes, repairs, fills and writes the final
database and GDS. Its sign-off configuration is signoff/pbs_clip_count.toml.

**Release 1.2 is signed off** (tag v1.2, commit c308676;
runs/release_1.2.rst). r35, `make signoff` of c308676 from a clean clone,
gives `SIGNOFF PASS pbs: 28 passed` and `SIGNOFF PASS pbs_clip_count: 29
passed` by itself, and at c308676 `signoff run --release` passes for both
configurations. r35 rebuilt r29's base and r34's ECO byte for byte. r34, `make eco-clip-count` on r29's
final database, gives `SIGNOFF PASS pbs_clip_count: 29 passed` with every
pending row removed (runs/r33_r34_clip_count.rst). The figures in the table
above are r34's. What changed since r32:

- The RTL patch registers the main I and Q clip flags apart beside
  `main_round` and ORs them on the next edge, so the new logic in that
  cycle is one compare, as sat() already makes. The patch is 484 cells (442
  gates, 42 registers) and sweeps 232 gates. The bench passes 17 of 17
  items and the mutants 29 of 30 and 19 of 20 on the patched copy.
- New registers sit beside their fan-in, and a new cell is pulled by its
  inputs' drivers and its outputs' loads only, not by every pin of a reset.
- Repairs hold every start cell's width: setup is repaired first with the
  start cells held (new cells sized, buffers added) and then by
  threshold-voltage swaps alone, and a start cell that a repair sizes takes
  its size back. r34 swapped 38 start cells and resized none.
- The swept gates are listed under `frozen.except` (`make eco-except`
  writes them), because the frozen check counts a removed cell as a
  placement change.
- The route of the repairs is clean on the first try, with no shape within
  the LEF's spacing of the trunk.

r34 against the ECO's own targets: 551 cells added (at most 600), 232
removed (at most 250), 0 moved (0), 1,442 nets rerouted (at most 1,500).
Setup at SS +1.0 ps (the base's macro path; TT +137.6, FF +211.1 ps), hold
SS +14.1, TT +14.4, FF +5.0 ps. The ECO's views are committed in
views/clip_count/, and its skew table in doc/skew_schedule_1_2.rst.

## Timing ECO

The flow repairs timing on estimated parasitics with both corners in one
session, which left hold and setup misses at sign-off. `make flow-eco` keeps
the router's database as `5_2_route_noeco.odb` and, each step in its own
session, extracts it as sign-off does, fits the macro clock pins into the
windows of the skew schedule by buffer size and threshold voltage, repairs
hold with SS, TT and FF loaded together, repairs setup at SS, and routes only
the nets that it changed, with a free site beside each new or changed cell.
The detailed router rips up and reroutes kept wires in its search and
repair, and in r19, with the trunk rule's spacing widened for the route, it
left the trunk open that way. The rule is now widened only where the trunk
itself is routed again. The router reads the kept trunk at the layer's width,
so each rerouted net whose pins' bounding box comes within 2 um of the trunk
gets a rule for the route that spaces it by 0.104 um on M6 and M7 (the LEF's
0.072 um beside the trunk's width, plus the 0.032 um between the real edge
and the outline that the router reads). Given to every rerouted net, that
rule cost 11 ps of setup (runs/r26_trunk_clearance.rst). The ECO refuses a
route that leaves any shape within the LEF's spacing of the trunk, and a
result in which any trunk-rule net's wire differs from its wire before the
route. (It also copies those nets as special wires for the route, which the
router most likely does not see; see runs/r20_make_signoff.rst.)

It then extracts its own result, repairs and routes once more, times both
routed rounds at SS on their own extractions and keeps the better. On the
kept round it trims the macro clock pins again by threshold-voltage swaps
alone, with each window read clock aimed 1 ps inside the early bound of its
window, since the read-merge-write loop that it launches gains all that it
lands early. It then swaps the cells of the last failing paths one threshold voltage
faster, and keeps those swaps only where a session of their own times them
better. Swaps keep every wire, so nothing is routed after it is judged. Fill,
the final report and the GDS are rebuilt from its output.

## Hand-off views

`make views` writes these into build/views from the routed database. The LEF
and the two Liberty files are also committed in views/, and the sign-off run
checks that they equal the rebuilt ones. GDS, netlist and SPEF are built,
never committed. The integration notes (doc/integration.rst) describe how to
use them, and doc/skew_schedule.rst gives the skew schedule with its achieved
offsets.

| file | contents |
|---|---|
| `pbs.gds` | routed layout; the fakeregfile macros are empty cells |
| `pbs.lef` | abstract: size, pins on M4, obstructions, M9 supply pins |
| `pbs_SS.lib`, `pbs_FF.lib` | timing views, each written with one corner loaded |
| `pbs.v` | final netlist without physical-only cells |
| `pbs_SS.spef`, `pbs_FF.spef` | parasitics of the sign-off extraction (one rule set serves both) |
| `pbs_func.sdc`, `pbs_shift.sdc` | each mode's constraints as the routed block is timed |

## What the sign-off command does not judge

The project's own checks stand in for what `signoff` does not measure, and
each has been seen to fail on a bad input: the clock figures of the skew
schedule (`scripts/clock_report.tcl`) and its table (`scripts/views/skew_table.py`),
the hand-off views (`scripts/views/check_views.py`), the ECO's routing, its held trunk and the trunk's clearance (`make flow-eco-bad`) and its choice between rounds (`make eco-judge-rounds-bad`), the scan chains (`scripts/scan_shift_sim.py`),
unknown control outputs after reset (`scripts/four_state_sim.sh`), the SLVT
share, hold-buffer area and utilization (`scripts/check_targets.tcl`), and
standard-cell power with the datapath clock stopped (`scripts/idle_power.sh`).
Metal density fill is not done: the ASAP7 platform of the flow has no fill
rules, and the block is filled with filler cells only.

## Tools

The project needs these installed tools: `signoff` (the sign-off command;
only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with read_slang), Verilator, Icarus Verilog, KLayout with
its Python module (for the layout picture), and Python 3 with NumPy for the
reference model. The process kit is ASAP7 as installed with the flow.

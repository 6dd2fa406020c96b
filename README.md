# Rameswaram-PBS

Rameswaram-PBS is a dual-path Doherty peaking-branch turn-on shaper. For each
of two transmit paths it delays the samples in a 1,024-sample lookahead buffer,
computes a gate waveform from their envelope ahead of time, and drives the main
amplifier with a gained copy and the peaking amplifier with a rotated, gated
copy, both on the same cycle at a fixed latency. It is one flat ASAP7 block,
`pbs`, at 1228.8 MHz, taking two complex samples per cycle.

Three builds are handed off, all signed off at release 1.3 (commit
2179e44). The base block is release 1.1's (first released at commit 119ab89).
Release 1.2's build (first released at commit c308676) adds a saturating clip
counter to each path (`CLIPS`) by a functional ECO on the base's routed
database, so that the base design stays frozen. Release 1.3 adds `pbs_3pass`,
a new layout of release 1.2's function with three reshaping passes per path
and 20 macros, in an outline of its own.

![pbs_clip_count: the two macro rows, the logic band between them and the M8/M9 grid](runs/r34_final.png)

The picture shows the final layout of release 1.2 from r34, which r35 rebuilt
byte for byte. Path 0's eight macros are placed along the north edge and path
1's along the south edge, with the standard cells of the logic band between
them and the M8 and M9 supply straps over everything. At this scale the ECO
build is not told apart from the base.

## Targets and measured figures

The figures come from r43, `make signoff` of commit 2179e44 from a clean
clone. It rebuilt the base of release 1.1, the clip-count ECO and the
three-pass derivative, and ran the sign-off command and the project's own
checks on each build. The base and the ECO build are byte for byte r35's
(release 1.2's own run) and the derivative byte for byte r42's (its
development build), so their figures are those runs' figures.
`python3 scripts/integration_figures.py --level-log LOG` prints the base's
figures from a run's outputs.

| target | limit | `pbs`, release 1.1's base (r43) | `pbs_clip_count`, release 1.2 (r43) | `pbs_3pass`, release 1.3 (r43) |
|---|---|---|---|---|
| throughput | 2 samples per cycle | 2.0 | 2.0 | 2.0 |
| setup, func, SS / TT / FF | no violation | +1.0 / +137.6 / +211.0 ps | +1.0 / +137.6 / +211.1 ps | +4.8 / +141.3 / +210.1 ps |
| worst setup path at SS, func | reported | window RAM loop of path 0, pass 0 | the same path | `u_config.log_l[7]` to `u_path0.gen_pass[2].u_pass.floored[11]`, +4.8 ps |
| hold, func, SS / TT / FF | no violation | +24.0 / +13.7 / +4.8 ps | +14.1 / +14.4 / +5.0 ps | +20.8 / +12.7 / +3.7 ps |
| setup and hold, shift, SS | no violation | +4,708.8 ps and +17.7 ps | +4,710.7 ps and +14.1 ps | +4,710.6 ps and +15.4 ps; +3.7 ps at FF |
| size | about 50,000 placed cells | 52,330 synthesized cells, 55,973 placed, 16 macros | 52,789 synthesized cells, 56,292 placed | 58,375 synthesized cells (planned about 59,000), 62,406 placed, 20 macros |
| ECO changes | at most 600 cells added, 250 removed, 0 moved, 1,500 nets rerouted | not applicable | 551 added, 232 removed, 0 moved, 1,442 nets rerouted | not applicable |
| outline | at most 20,950 um², aspect 1.55 to 1.65 | 182.423 × 114.824 um, 20,947 um², 1.589 | the same, frozen | 196.265 × 123.475 um, 24,234 um² (its limit 24,400 um²), 1.590 |
| starting utilization | 52% | 52.7% at floorplan | the base's floorplan | 52.8% at floorplan |
| SLVT share | at most 28% of cells | 10.6% | 10.7% | 11.4% |
| hold buffers | under 10% of cell area | 2.00% | 2.02% | 2.17% |
| scan | 16 chains within one flop | 16 chains of 357 and 358 flops, 2 lockup latches, shift simulation passes | 16 chains of 359 and 360 flops, 2 lockup latches, shift simulation passes | 16 chains of 416 and 417 flops, 2 lockup latches, shift simulation passes |
| clk_dfe insertion through the root gate | at most 350 ps | 335.1 ps at SS, 220.1 ps at FF | 337.4 ps at SS, 220.9 ps at FF | 321.7 ps at SS, 208.6 ps at FF |
| clock pin slew | at most 60 ps at TT | 44.1 ps | 44.1 ps | 38.9 ps |
| skew among unscheduled registers | at most 80 ps | 50.4 ps at SS | 52.1 ps at SS | 58.2 ps at SS |
| port register skew | at most 40.7 ps (5% of the period) | 30.4 ps at SS | 30.8 ps at SS | 34.3 ps at SS |
| scheduled offsets | within 15 ps of intent at SS | 32 of 32 macro pins, worst 11.5 ps | 32 of 32 macro pins, worst 12.2 ps | 40 of 40 macro pins, worst 11.3 ps |
| idle standard-cell power | at most 15% of full load at SS | 6.57% (1.61 against 24.52 mW) | 6.59% (1.62 against 24.60 mW) | 6.40% (1.79 against 27.88 mW) |
| power at SS | reported | 186.1 mW, 160.2 mW of it the macros | 186.2 mW, 160.2 mW of it the macros | 226.7 mW, 197.3 mW of it the macros |
| static IR drop | at most 3% per rail | 2.09% on VDD, 1.65% on VSS | 2.09% on VDD, 1.65% on VSS | 1.74% on VDD, 1.63% on VSS |
| routing and DRC | no marker | no router violation, DRC deck clean | no router violation, DRC deck clean | no router violation, DRC deck clean |
| bench mutants | at least 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| bench coverage | 90% of lines and branches | 100.0% and 100.0% | 100.0% and 100.0% | 100.0% and 100.0% |

In the base and the ECO build the worst setup path at SS runs from `rdata_out[16]` to
`wdata_in[20]` of `u_path0.gen_pass[0].u_pass.u_window_ram.u_macro`, the
read-merge-write loop of the window RAM of path 0, pass 0. Its slack in r35 is
+0.97 ps in the base and +1.01 ps in the ECO build. Figures through the
macros are estimates, because the fakeregfile models have a typical view only.
In `pbs_3pass` the worst setup path at SS runs from a pass 2 `LOG_L` register
of the register bank to pass 2's `floored` registers, whose clock arrives
about 79 ps before the bank's; threshold-voltage swaps of its cells and of
the launching registers close it.

## What is closed and what is open

Closed:

- Releases 1.1, 1.2 and 1.3 are signed off. In r43 the sign-off command
  gives `SIGNOFF PASS` for `pbs` (28 passed), `pbs_clip_count` (29
  passed) and `pbs_3pass` (28 passed), and every one of the level's steps
  passes. At 2179e44, `signoff run --release` passes for all three
  configurations, and signoff/pending is empty.
- In r41 the write clock of path 0's lookahead bank 2 landed 18.9 ps early
  of its intent at SS; the derivative's ECO now refits such pins after its
  routes (r42), and every macro clock pin lands within 11.3 ps.

Open:

- In `pbs_3pass` hold at FF has 3.7 ps to spare, into a lookahead macro, in
  both modes.
- The frozen bench of releases 1.1 and 1.2 holds both resets low from time 0,
  so the reset synchronizers' asynchronous set sees no edge and the first
  clock edge can meet a random start value. It passed with its start values;
  the derivative's bench starts the resets released instead.
- Setup at SS has 1.0 ps to spare in the base and the ECO build, on the loop
  named above.
- At SS the window read clocks land 9.2 to 11.5 ps early of their intent in
  the base and 9.7 to 12.2 ps in the ECO build (r35), against the limit of
  15 ps. At FF four schedule rows are more than 15 ps off their intent
  (20.5 ps at most in the base, 20.2 ps in the ECO build), where the limit
  does not apply.
- The timing views leave out part of the 5% on-chip variation at the ports,
  as the integration notes say ("Hand-off views").
- The macros are empty cells in the GDS. The flow's `make lvs` fails as
  installed (the sign-off command's lvs check ran), the platform has no metal
  fill rules, and the views have not been timed at the chip level.

The release records ("Release 1.1", "Release 1.2", "Release 1.3") give how each release
was closed and what was run for it, and the run table ("Runs") lists every
run that decided something.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, skew schedules (reStructuredText) |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macro_models/` holds the macros' simulation models |
| `model/` | the reference model, the vector generator and the gate shape check |
| `tests/cases/` | vectors generated by `model/gen_vectors.py` |
| `tests/four_state/`, `tests/power/` | the four-state bench and the power simulation tops |
| `tb/` | the self-checking top-level testbench and its run list |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | OpenROAD-flow-scripts configuration, the project's Tcl hooks and the skew schedule |
| `eco/clip_count/` | release 1.2: the RTL, model and testbench patches and the functional ECO's scripts |
| `derivative/3pass/` | `pbs_3pass`: its patches, flow settings and skew schedule |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `views/` | the committed LEF and Liberty views of release 1.1, of release 1.2 in `views/clip_count/`, and of `pbs_3pass` in `views/3pass/` |
| `runs/` | run table and records |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the RTL bench, the mutants and coverage through `signoff`, the lock,
design and bench checks of the clip-count ECO's configuration on the patched
copy, the flow from synthesis through global placement with its checks, the
early sign-off run on the placed database, and the floorplan check (also on a
damaged copy, which it must refuse). It then does the same for `pbs_3pass`:
its copy, the lock, design and bench checks, the flow through global
placement, the early sign-off run and the floorplan check with its damaged
copy. In a clean clone of commit 50f1113 on this machine, with other runs
beside it, `make ci` passed its 23 steps in 28 min (the packages step of
.ci/run was not part of that time).

The full sign-off of the level is:

    make signoff

It rebuilds the layout from nothing in build/flow up to detailed routing,
runs the timing ECO on the routed database, finishes the GDS, builds and
checks the hand-off views, runs `signoff run signoff/pbs.toml --record` in
full, and then the project's own checks, each with the bad input that it must
refuse: the clock report and the skew table, the scan shift simulation on the
routed netlist, the four-state simulation, the SLVT, hold-buffer and
utilization check, and the idle power check. It then runs the clip-count ECO
on the routed database, builds and checks its views, runs
`signoff run signoff/pbs_clip_count.toml --record`, and the same own checks
on the ECO build. Beside the base, on seven threads, it builds `pbs_3pass`
from its copy to GDS with the same timing ECO, its views, its sign-off run and
the same own checks (scripts/signoff_3pass.sh). It runs outside CI. In r43
it took 201 min, the base on eight threads and the derivative beside it on
seven (the derivative's part alone 162 min). The make targets of every
build, one column a build, are listed in the document "Make targets".

Make `build/` a link to a folder outside the checkout if you want build
results to survive a fresh checkout. The integration notes describe the
hand-off views, and the specification ("Functional ECO of release 1.2")
gives the ECO's steps.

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

# Rameswaram-PBS

Rameswaram-PBS is a dual-path Doherty peaking-branch turn-on shaper. For each
of two transmit paths it delays the samples in a 1,024-sample lookahead buffer,
computes a gate waveform from their envelope ahead of time, and drives the main
amplifier with a gained copy and the peaking amplifier with a rotated, gated
copy, both on the same cycle at a fixed latency. It is one flat ASAP7 block,
`pbs`, at 1228.8 MHz, taking two complex samples per cycle.

Three builds are handed off. The base block is release 1.1's (first
released at commit 119ab89). Release 1.2's build (first released at commit
c308676) adds a saturating clip counter to each path (`CLIPS`) by a
functional ECO on the base's routed database. `pbs_3pass` (release 1.3,
commit 2179e44) is a new layout of release 1.2's function with three
reshaping passes per path and 20 macros, laid out again with spare cells for
release 1.4.

Each build as handed off is its layout with the root-gate ECO
(`eco/root_gate`). The ECO takes the `clk_frm` reset out of the root clock
gate's enable in metal, so that the enable changes only at clock edges, and
swaps a few clock buffers to another threshold voltage to pull the port
registers towards their clock's mean arrival. At sign-off in r50 that holds
every port register within 30 ps in the base (26.8 ps) and the clip-count
build (27.1 ps). `pbs_3pass` reaches 24.3 ps in the functional mode but
misses in shift mode at 34.0 ps (signoff/pending). The layouts themselves
are synthesized from the idle controller as it was before that change
(`flow/layout_rtl/pbs_idle.sv`), and the ECO makes each netlist equivalent
to the RTL. Run r50 built the three this way from a clean clone and signed
them off in the development tree; `make signoff` of this commit from a clean
checkout has not been run.

Release 1.4 is in progress and not signed off. It adds
`pbs_3pass_read_clear` (revision 2), in which `CLIPS` clears on read, by a
metal-only ECO on `pbs_3pass`. Its state is under "Release 1.4 in progress".

![pbs_3pass with spares, r46: the 62 spare clusters in red](runs/r46_3pass_closed.png)

The picture shows `pbs_3pass` with spares from the development run r46, the
layout that r50 rebuilt: path 0's ten macros along the north edge, path 1's
along the south edge, the logic band between them, and the 62 spare clusters
in red.

## Targets and measured figures

The figures are r50's sign-off runs and own checks on each build after the
root-gate ECO. Figures through the macros are estimates, because the
fakeregfile models have a typical view only.

| target | limit | `pbs` | `pbs_clip_count` | `pbs_3pass` |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | OPEN, port skew |
| throughput | 2 samples per cycle | 2.0 | 2.0 | 2.0 |
| setup, func, SS / TT / FF, ps | no violation | +1.0 / +137.6 / +211.0 | +1.0 / +137.6 / +211.1 | +5.8 / +147.9 / +213.9 |
| hold, func, SS / TT / FF, ps | no violation | +23.3 / +13.7 / +4.8 | +14.1 / +14.4 / +5.0 | +23.3 / +13.2 / +5.0 |
| setup and hold, shift, SS, ps | no violation | +4,706.3, +17.8 | +4,708.2, +14.1 | +4,715.9, +11.7 |
| port register skew | at most 30 ps | 26.8 ps | 27.1 ps | **34.0 ps** in shift, 24.3 ps func |
| size, cells | about 50,000 placed | 55,973 placed | 56,292 placed | 63,063 placed, 992 spares |
| outline | at most 20,950 um² (24,400 derivative) | 20,947 um², 1.589 | the same | 24,234 um², 1.590 |
| SLVT share | at most 28% | 10.6% | 10.7% | 11.2% |
| hold buffers | under 10% of cell area | 2.00% | 2.02% | 1.78% |
| insertion, SS / FF, ps | at most 350 | 335.1 / 220.1 | 337.4 / 220.9 | 328.7 / 206.3 |
| skew among unscheduled registers | at most 80 ps | 50.6 ps | 52.1 ps | 58.7 ps |
| scheduled offsets at SS | within 15 ps | worst 11.5 ps | worst 12.2 ps | worst 9.4 ps |
| idle standard-cell power | at most 15% at SS | 6.61% | 6.64% | 6.43% |
| static IR drop | at most 3% | 2.09% | 2.09% | 2.54% |
| slew | within Liberty and 320 ps | met | met | met |
| bench mutants | 26 of 30, 14 of 20 in control | 29, 19 | 29, 19 | 30, 19 |

Port register skew counts every register on a port path in both modes, as
the sign-off command does; in shift mode the `clk_frm` registers share the
scan clock with the `clk_dfe` ones. The worst setup path at SS of the base
and the clip-count build is the read-merge-write loop of path 0's first
window RAM. Scan has 16 chains within one flop, routing and DRC are clean,
and coverage is 100% of lines and branches in every build. Run records:
"r50: the root-gate ECO on the three builds", and for the layouts "r43:
make signoff" and "r46: the derivative's last misses closed on its routed
result".

## Release 1.4 in progress

- Spares: 62 clusters of 16 RVT cells (992 spares) on a 16 um grid and in
  the macro channels, largest gap 19.44 um (r44); the floorplan check counts
  them and refuses a missing cluster and an unscanned flop outside the
  `pbs_spare_` prefix.
- Clear on read: the clear passes a register stage, and reads see the
  pending state one edge late through a hold register (interface, "Clear on
  read"). The model and bench pass 17 of 17, and the four-state simulation
  of the patched RTL passes. On the derivative after the root-gate ECO
  (r54) the ECO joins 167 spares in metal alone, each flip-flop on a leaf
  of registers, and routes inside a fence of obstructions on the free
  tracks beside the clock nets on the way to port registers; it routes
  cleanly, meets hold at FF in both modes, and passes frozen, equivalence,
  RTL, routing and DRC; its own clock report gives 58.6 ps among
  unscheduled registers at SS. Setup at SS misses by 21.2 ps on 16
  endpoints: the ID's gate on read value bit 4, the bank's read path into
  bit 13, and path 1's hold on the counters' read. Port register skew is
  33.9 ps (the derivative's 34.0 ps, limited by it). The ECO's coupling
  check (`make rc-coupling`) still fails: 9 clock nets on the way to port
  registers gain 4.48 um of another net's wire on the next track, most of
  it beside the clock trunk, which the fence leaves out. It is not signed
  off; run record r54 gives each figure.
- The full `make signoff` of the four builds, the `--release` runs and the
  release record have not been run or written.

signoff/pending lists every miss at this commit with its figure and reason:
the sign-off checks by their names, and any of the project's own checks
under its make target, a key without a colon (at this commit `rc-coupling`).

## What is closed and what is open

Open:

- Setup at SS has 1.0 ps to spare in the base and the clip-count build, and
  hold at FF 4.8 ps in the base.
- At SS the window read clocks land up to 11.5 ps (base) and 12.2 ps
  (clip-count build) early of their intent, against 15 ps.
- The timing views leave out part of the 5% on-chip variation at the ports
  (integration notes, "Hand-off views").
- The macros are empty cells in the GDS. The flow's `make lvs` fails as
  installed (the sign-off command's lvs check ran), the platform has no metal
  fill rules, and the views have not been timed at the chip level.

The release records ("Release 1.1" to "Release 1.3") give how each release
was closed, and the run table ("Runs") lists every run that decided
something.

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
| `flow/` | OpenROAD-flow-scripts configuration, the project's Tcl hooks, the skew schedule and the layouts' source of the idle controller (`flow/layout_rtl/`) |
| `eco/clip_count/` | release 1.2: the RTL, model and testbench patches and the functional ECO's scripts |
| `derivative/3pass/` | `pbs_3pass`: its patches, flow settings and skew schedule |
| `eco/read_clear/` | `pbs_3pass_read_clear`: the RTL, model and testbench patches and the metal-only ECO's scripts |
| `eco/root_gate/` | the root-gate ECO and its check, run on every build's final database |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `views/` | the committed LEF and Liberty views of release 1.1, of release 1.2 in `views/clip_count/`, and of `pbs_3pass` in `views/3pass/` |
| `runs/` | run table and records |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the RTL bench with mutants and coverage through `signoff`, the lock,
design and bench checks of each patched copy (the clip-count ECO, the
derivative and the clear-on-read ECO), the flow through global placement of
the base and the derivative with the early sign-off run, the floorplan,
scan and spare checks and their damaged copies, and the root-gate ECO and
its check on the placed base. In a clean clone of commit c2245ed on this
machine, with no HOME set, `.ci/run` passed its 27 steps in 37 min (2,238 s
with the packages step).

The full sign-off of the level is:

    make signoff

It rebuilds the base from nothing with its timing ECO, the clip-count ECO on
it and the root-gate ECO on each, then views, the sign-off command in full
and the project's own checks, each with the bad input that it must refuse. Beside the base, on seven
threads, it builds `pbs_3pass` the same way (scripts/signoff_3pass.sh) and
then the clear-on-read ECO on its final block (scripts/signoff_read_clear.sh).
It runs outside CI. In r43 (release 1.3, three builds, before the root-gate
ECO) it took 201 min. The
make targets of every build, one column a build, are in the document "Make
targets".

Make `build/` a link to a folder outside the checkout if you want build
results to survive a fresh checkout. The integration notes describe the
hand-off views, and the specification ("Functional ECO of release 1.2")
gives the ECO's steps.

## What the sign-off command does not judge

The project's own checks stand in for what `signoff` does not measure, and
each has been seen to fail on a bad input: the clock report and skew table,
the hand-off views, the ECO's routing and its choice between rounds, the
scan chains, unknown outputs after reset, asynchronous resets at clock gate
enables (the root-gate check), the SLVT, hold-buffer and
utilization check, idle power, the floorplan, scan and spare check, and
the clear-on-read ECO's check of new wires beside port register clocks.
Metal fill is not done: the platform has no fill rules.

## Tools

The project needs these installed tools: `signoff` (the sign-off command;
only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with read_slang), Verilator, Icarus Verilog, KLayout with
its Python module (for the layout picture), and Python 3 with NumPy for the
reference model. The process kit is ASAP7 as installed with the flow.

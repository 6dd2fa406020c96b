# Rameswaram-PBS clear-on-read ECO sign-off configuration

include = "signoff/pbs_3pass.limits.toml"
design = "build/read_clear/design.json"
patience = 4

# clk_frm is the DFE PLL divided by ten, edge-aligned with clk_dfe
related_clocks = [["clk_dfe", "clk_frm"]]

# make rc-copy writes the patched copy and its design.json, make rc-synth its
# synthesis, and make rc-eco the layout. The equivalence check pairs
# registers by name, so the synthesis is taken with its ten clear registers
# named after the spare flip-flops that hold them (eco/read_clear/synth_names.py).
[files]
synth = "build/read_clear/flow/results/asap7/pbs/base/1_2_yosys_spares.v"
odb = "build/read_clear/flow/results/asap7/pbs/base/6_final.odb"
gds = "build/read_clear/flow/results/asap7/pbs/base/6_final.gds"

# The derivative's routed block after its root-gate ECO, on whose base layers
# the change is made
[frozen]
start = "build/root_gate/3pass/flow/results/asap7/pbs/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M8", "M9"]
except = ["pbs_spare_c08_ff1", "pbs_spare_c16_ff0", "pbs_spare_c16_ff1", "pbs_spare_c17_ff1",
  "pbs_spare_c20_ff0", "pbs_spare_c20_ff1", "pbs_spare_c28_ff0", "pbs_spare_c28_ff1",
  "pbs_spare_c29_ff0", "pbs_spare_c32_ff0"]
reason = "The ten spare flip-flops of the clear's register stage join clock nets, so they are new sinks of the clock tree: for each path the toggle (ungated) and its copy and the spanned flag (gated) beside the register bank, the last-flag register on a gated leaf of the path's drive stage, and the hold register beside the counters on the nearest ungated leaf of the configuration's registers. Each joins a leaf of flip-flops, never a clock gate's input. The patch step writes their names in its spare list (eco/read_clear/rc_patch.tcl)."

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow stitches 16 chains after global placement, with a scan_en buffer tree and lockup latches, and drives scan_out from the chain ends. scan_en and test_mode are low in functional mode."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches (DLLx1) join the clk_frm flops to clk_dfe flops on the same chain, and only the scan inputs read them."

# Resets
# A clock gate's enable takes a synchronized reset only where that reset
# restores all that the gate clocks (make root-gate-check)
[[crossing]]
scheme = "reset"
from = ["rst_dfe_n"]
modes = ["func"]
reason = "Asynchronous reset input, released through a two-flop synchronizer. Its assertion reaches the enables of the root gate, the register bank's gates, the active set's gate and the response queue's gate at once. Behind them every control register takes the same reset, the samples in flight are dropped, both gate pipelines restart and a response's two registers are loaded at its start, so a partial edge at the assertion leaves nothing that outlives the reset."

[[crossing]]
scheme = "reset"
from = ["rst_frm_n"]
modes = ["func"]
reason = "Asynchronous reset input, released through a two-flop synchronizer. Its output reaches only clk_frm registers, which take it synchronously, and the root gate's enable only through the idle controller's enable register."

# Port drivers and loads
# The CFR abuts the block and drives every input from a four-times buffer; the
# DAC transport takes each drive output into one buffer of about 5 fF.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Test inputs in functional mode
# scan_clk and scan_in are static while test_mode is low; scan_out repeats a chain's last flop.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Ports in scan shift
# Every port is timed on scan_clk with 4 ns of the tester's 10 ns cycle.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Hand-off views of release 1.4's ECO build
# make rc-views writes them from the ECO's routed block before the sign-off run.
[[rebuilt]]
committed = "views/3pass_read_clear/pbs.lef"
built = "build/read_clear/views/pbs.lef"

[[rebuilt]]
committed = "views/3pass_read_clear/pbs_*.lib"
built = "build/read_clear/views/pbs_*.lib"

# A metal-only change: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patch step leaves about 265 nets to route (the spares' own nets, the freed
# ties, the register taps, the read loads, the counters' reset pins and the
# clock nets that take the stage's registers), and the router may move as
# many neighbours again
[[goal]]
figure = "nets_rerouted"
max = 540

# The specification's port register skew ("Budgets")
[[goal]]
figure = "port_skew_ns"
max = 0.030

# Rameswaram-PBS three-pass derivative sign-off configuration

include = "signoff/pbs_3pass.limits.toml"
design = "build/3pass/design.json"
patience = 4

# clk_frm is the DFE PLL divided by ten, edge-aligned with clk_dfe
related_clocks = [["clk_dfe", "clk_frm"]]

# make d3-copy writes the patched copy and its design.json, make d3-final the
# layout and make root-gate RG_BUILD=3pass its ECO, whose own synthesis of the
# copy the equivalence check takes
[files]
synth = "build/root_gate/3pass/flow/results/asap7/pbs/base/1_2_yosys.v"
odb = "build/root_gate/3pass/flow/results/asap7/pbs/base/6_final.odb"
gds = "build/root_gate/3pass/flow/results/asap7/pbs/base/6_final.gds"

# The flow's routed block, on which the root-gate ECO is made in metal
[frozen]
start = "build/3pass/flow/results/asap7/pbs/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M8", "M9"]
except = ["clkbuf_0_u_config.g_path[0].u_g_main.clk_register", "clkbuf_1_0__f_u_config.g_path[0].u_g_main.clk_register",
  "clkbuf_1_0__f_clk_frm_muxed", "clkbuf_1_1__f_clk_frm_muxed",
  "clkbuf_leaf_16_u_path0.gen_pass[2].u_pass.clk_pass"]
reason = "The root-gate ECO's port skew step swaps these clock buffers in place (eco/root_gate/port_skew.tcl, whose log names its swaps). In shift mode the clk_frm registers are late of the scan clock's mean and a pass 2 register of path 0 and G_MAIN bit 14 of path 0, the last register of scan chain 8, are early: the clk_frm leaves go from LVT to SLVT and the others from LVT to RVT."

# Goals of the root-gate ECO. It moves one pin, so two nets and the
# neighbours that the router moves are routed again, and swaps a few clock
# buffers to another threshold voltage for the port register skew, which
# keeps their wires.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 6

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

# The specification's port register skew ("Budgets")
[[goal]]
figure = "port_skew_ns"
max = 0.030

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

# Hand-off views of the derivative
# make d3-views writes them from the derivative's routed block before the
# sign-off run.
[[rebuilt]]
committed = "views/3pass/pbs.lef"
built = "build/3pass/views/pbs.lef"

[[rebuilt]]
committed = "views/3pass/pbs_*.lib"
built = "build/3pass/views/pbs_*.lib"

# Rameswaram-PBS three-pass derivative limits

kind = "block"
kit = "asap7"
cells = 120000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeregfile_64x64 = 2.5

# Clocks by mode
[[timing.clock]]
name = "clk_dfe"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_frm"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Sample and TUSER inputs
[[timing.port]]
name = "in0_*"
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "in1_*"
modes = ["func"]
input_ns = [0.0, 0.330]

# Slot strobes
[[timing.port]]
name = "frm_*"
modes = ["func"]
input_ns = [0.0, 4.0]

# Drive outputs
[[timing.port]]
name = "main0_*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "peak0_*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "main1_*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "peak1_*"
modes = ["func"]
output_ns = [0.0, 0.400]

# Throughput on the workload run
[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

# Outline of the three-pass derivative
# Trial synthesis at three passes (r01) gave 58,960 cells which, with the 20
# macros, take 12,316.7 um2; at 52% starting utilization and 1.6:1 the core is
# 194.673 x 121.671 um and, with a 1.08 um margin, the die 196.833 x 123.831 um
# (24,374 um2).
[[goal]]
figure = "die_area_um2"
max = 24400

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65

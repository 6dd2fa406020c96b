# Rameswaram-PBS sign-off configuration

include = "signoff/pbs.limits.toml"
design = "design.json"
patience = 4

# clk_frm is the DFE PLL divided by ten, edge-aligned with clk_dfe
related_clocks = [["clk_dfe", "clk_frm"]]

[files]
synth = "build/flow/results/asap7/pbs/base/1_synth.v"
odb = "build/flow/results/asap7/pbs/base/6_final.odb"
gds = "build/flow/results/asap7/pbs/base/6_final.gds"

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
reason = "scan chains are stitched after placement; in functional mode scan_en and test_mode are low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_dfe_n", "rst_frm_n"]
modes = ["func"]
reason = "asynchronous reset inputs, released through two-flop synchronizers"

# Flow settings for pbs

# Design
export PLATFORM = asap7
export DESIGN_NAME = pbs
export DESIGN_NICKNAME = pbs
PBS_RTL_FILES = $(addprefix $(PBS_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(PBS_ROOT)/design.json"))["files"]))'))

# The layouts were synthesized before the root gate's enable lost the raw
# clk_frm reset term, and the root-gate ECO rewires each one to the RTL. A
# layout therefore synthesizes the idle controller as it was then. The ECO's
# own synthesis sets PBS_LAYOUT_IDLE empty and reads the RTL.
PBS_LAYOUT_IDLE ?= $(PBS_ROOT)/flow/layout_rtl/pbs_idle.sv
export VERILOG_FILES = $(if $(PBS_LAYOUT_IDLE),$(patsubst $(PBS_ROOT)/rtl/pbs_idle.sv,$(PBS_LAYOUT_IDLE),$(PBS_RTL_FILES)),$(PBS_RTL_FILES))
export SDC_FILE = $(PBS_ROOT)/constraints/func.sdc
export NUM_CORES = 8

# SRAM macros
# The fakeregfile views are typical-only, and the same Liberty serves both corners.
export FAKEREGFILES = fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(FAKEREGFILES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(FAKEREGFILES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# LVT comes first, so flops and clock buffers are LVT. The stock adder map and
# the coarse ABC pass leave the multipliers too slow for 813.8 ps.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 813.8

# Floorplan
# The frozen RTL synthesizes to 52,346 cells, which with the 16 macros take
# 10,560.8 um2, so a core of 180.263 x 112.664 um (1.6:1) starts at 52%.
export DIE_AREA = 0 0 182.423 114.824
export CORE_AREA = 1.08 1.08 181.343 113.744
export IO_CONSTRAINTS = $(PBS_ROOT)/flow/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Macros
export MACRO_PLACEMENT_TCL = $(PBS_ROOT)/flow/macros.tcl
export MACRO_HALO = 2.0
export CHANNEL_WIDTH = 13.5

# Taps and scan flops
export TAPCELL_TCL = $(PBS_ROOT)/flow/tapcell.tcl
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export POST_TAPCELL_TCL = $(PBS_ROOT)/flow/scan_swap.tcl

# Power grid
export PDN_TCL = $(PBS_ROOT)/flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Scan chains are stitched by location once the cells are placed, and the
# stitch script joins its new cells to the supplies.
export POST_GLOBAL_PLACE_TCL = $(PBS_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(PBS_ROOT)/flow/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(PBS_ROOT)/flow/place_repair.tcl
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# Clock tree
# The trunk and the quadrant taps are built before the tree builder, which
# works below them. Port budgets follow the built tree, so the constraints are
# read again before timing repair.
export PRE_CTS_TCL = $(PBS_ROOT)/flow/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PBS_ROOT)/flow/post_cts.tcl
export PBS_SDC = $(SDC_FILE)
export PBS_ROOT
export HOLD_SLACK_MARGIN = 10

# Global route
# Routed wires were slower than the global-route estimate: the sign-off run of
# r07 found 105 pins over the 320 ps slew limit at SS, so design repair keeps
# a margin.
export PRE_GLOBAL_ROUTE_TCL = $(PBS_ROOT)/flow/route_layers.tcl
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Reports
# scan_clk's functional input delay counts from the mean clk_dfe arrival,
# whose reference pin lies behind the root mux that scan_clk feeds. The flow's
# report_checks -from then never ends, so its metric reports are skipped.
export SKIP_REPORT_METRICS = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(PBS_ROOT)/flow/upper_rc.tcl

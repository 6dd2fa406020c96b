# Functional mode constraints

# Clocks
# clk_frm comes from the same PLL as clk_dfe, edge-aligned at 1:10, so the two
# are timed together with no clock groups between them.
create_clock -name clk_dfe -period 813.8 -waveform {0 406.9} [get_ports clk_dfe]
create_clock -name clk_frm -period 8138 -waveform {0 4069} [get_ports clk_frm]
set_clock_uncertainty -setup 25 [get_clocks {clk_dfe clk_frm}]
set_clock_uncertainty -hold 8 [get_clocks {clk_dfe clk_frm}]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Select the functional clocks
# test_mode low steers both root muxes to clk_dfe and clk_frm, and scan_en low
# leaves every clock gate to its own enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The upstream CFR abuts the block and drives every input, clocks included,
# from a four-times buffer. The DAC transport receives the drives in one
# buffer of about 5 fF across the DFE.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
# The fakeregfile views exist at the typical corner only, so they carry 10%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Port budgets against the mean register arrival
source /opt/signoff/sdc.tcl

# Sample and TUSER inputs on clk_dfe
set dfe_outside [at_mean_arrival clk_dfe]
set sample_inputs [get_ports {in0_* in1_*}]
set_input_delay {*}$dfe_outside -max 330 $sample_inputs
set_input_delay {*}$dfe_outside -min 0 $sample_inputs

# Drive outputs on clk_dfe
set drive_outputs [get_ports {main0_* peak0_* main1_* peak1_*}]
set_output_delay {*}$dfe_outside -max 400 $drive_outputs
set_output_delay {*}$dfe_outside -min 0 $drive_outputs

# Slot strobes on clk_frm
set frm_outside [at_mean_arrival clk_frm]
set strobe_inputs [get_ports {frm_slot_strobe frm_slot_tx}]
set_input_delay {*}$frm_outside -max 4000 $strobe_inputs
set_input_delay {*}$frm_outside -min 0 $strobe_inputs

# Test inputs
# scan_clk and scan_in stay static while test_mode is low, and scan_out only
# repeats the last flop of each chain. They take a short delay on clk_dfe only
# so that every port carries a constraint.
set test_inputs [get_ports {scan_clk scan_in*}]
set_input_delay {*}$dfe_outside -max 100 $test_inputs
set_input_delay {*}$dfe_outside -min 0 $test_inputs
set_output_delay {*}$dfe_outside -max 100 [get_ports scan_out*]
set_output_delay {*}$dfe_outside -min 0 [get_ports scan_out*]

# Asynchronous resets
# Both resets assert asynchronously and are released through two-flop
# synchronizers, so only the wire to the synchronizers is bounded. The bound is
# one clk_dfe period with no clock latency, and hold is not checked.
set_input_delay -clock clk_dfe 0 [get_ports rst_dfe_n]
set_input_delay -clock clk_frm 0 [get_ports rst_frm_n]
set_max_delay 813.8 -ignore_clock_latency -from [get_ports {rst_dfe_n rst_frm_n}]
set_false_path -hold -from [get_ports {rst_dfe_n rst_frm_n}]

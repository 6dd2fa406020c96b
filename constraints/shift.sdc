# Scan shift constraints

# Clock
# The tester's scan_clk reaches every register through both root muxes.
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Select the shift path
# test_mode high steers both root muxes to scan_clk, and scan_en high holds
# every clock gate open and every scan flop on its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# The tester reaches the block through the CFR's four-times buffers, and the
# scan outputs see the same 5 fF receiver as the drives.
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

# Scan chains on scan_clk
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# Functional ports on scan_clk
# The tester drives and strobes the functional ports once a scan_clk period
# too, so they take the same half-period budget as the chains.
set tester_inputs [get_ports {in0_* in1_* frm_*}]
set_input_delay {*}$scan_outside -max 4000 $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set tester_outputs [get_ports {main0_* peak0_* main1_* peak1_*}]
set_output_delay {*}$scan_outside -max 4000 $tester_outputs
set_output_delay {*}$scan_outside -min 0 $tester_outputs

# Functional clock inputs
# test_mode high blocks clk_dfe and clk_frm at the root muxes. They take the
# tester's input budget only so that every input carries a constraint.
set_input_delay {*}$scan_outside -max 4000 [get_ports {clk_dfe clk_frm}]
set_input_delay {*}$scan_outside -min 0 [get_ports {clk_dfe clk_frm}]

# Asynchronous resets
# Both resets assert asynchronously and are released through two-flop
# synchronizers, so only the wire to the synchronizers is bounded. The bound is
# one scan_clk period with no clock latency, and hold is not checked.
set_input_delay -clock scan_clk 0 [get_ports {rst_dfe_n rst_frm_n}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_dfe_n rst_frm_n}]
set_false_path -hold -from [get_ports {rst_dfe_n rst_frm_n}]

# Port arcs of the flat block

# Environment:
#   VIEWS_LIBS   one corner's standard-cell and macro Liberty files
#   VIEWS_ODB    routed database
#   VIEWS_SPEF   that corner's parasitics
#   VIEWS_SDC    the constraints the view was written from
#   VIEWS_WORK   folder for the trimmed constraints
#   VIEWS_PORTS  ports and their clocks
source [file join [file dirname [info script]] session.tcl]
views_require {VIEWS_LIBS VIEWS_ODB VIEWS_SPEF VIEWS_SDC VIEWS_WORK VIEWS_PORTS}
views_read_block

# Drop the port budgets and the reset exceptions from the view's constraints
# The budgets count from a reference pin, and OpenSTA can't replace such a
# delay, so the ports take their zero delays in a copy without them. Clocks,
# case analysis, derates and loads stay as the view was written.
set source [open $::env(VIEWS_SDC)]
set trimmed [open $::env(VIEWS_WORK)/block_timing.sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(set_input_delay|set_output_delay|set_max_delay|set_false_path)\M|at_mean_arrival|^\s*source\s} $line]} {
    incr dropped
    continue
  }
  puts $trimmed $line
}
close $source
close $trimmed
if {$dropped == 0} {
  puts "FAIL: no port budget found in $::env(VIEWS_SDC)"
  exit 1
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_WORK)/block_timing.sdc
puts "views: timing the flat block without $dropped budget lines of [file tail $::env(VIEWS_SDC)]"

# Time the ports without uncertainty, as the view leaves it to the chip
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

source [file join [file dirname [info script]] port_timing.tcl]
set_port_delays $::env(VIEWS_PORTS)
if {[report_port_arcs $::env(VIEWS_PORTS) derated]} {
  exit 1
}

# Time the ports again without derates
# write_timing_model leaves out set_timing_derate, so the views are judged
# against these figures, and the derated ones show the margin left to the chip.
unset_timing_derate
if {[report_port_arcs $::env(VIEWS_PORTS) nominal]} {
  exit 1
}
exit 0

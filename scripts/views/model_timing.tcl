# Port arcs of a timing view

# Environment:
#   VIEWS_LIB      Liberty view
#   VIEWS_WRAPPER  top module holding one pbs instance
#   VIEWS_CLOCKS   clock names and periods in ps
#   VIEWS_LOAD     output load in fF
#   VIEWS_PORTS    ports and their clocks
foreach name {VIEWS_LIB VIEWS_WRAPPER VIEWS_CLOCKS VIEWS_LOAD VIEWS_PORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}

# Read the view
# A view that OpenSTA reads with an error, or that lacks a port of the
# wrapper, stops here.
if {[catch {
  read_liberty $::env(VIEWS_LIB)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design pbs_view_top
} message]} {
  puts "FAIL: $message"
  exit 1
}
puts "views: read [file tail $::env(VIEWS_LIB)]"

# Clock the instance as the chip does
# The clocks are propagated, so the view's own clock tree delay stays in its
# arcs.
foreach {clock period} $::env(VIEWS_CLOCKS) {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_load $::env(VIEWS_LOAD) [all_outputs]

source [file join [file dirname [info script]] port_timing.tcl]
set_port_delays $::env(VIEWS_PORTS)
if {[report_port_arcs $::env(VIEWS_PORTS) view]} {
  exit 1
}
exit 0

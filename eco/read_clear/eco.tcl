# Clear-on-read ECO steps

# Take the timing ECO's procedures, everything ahead of its step dispatch
set channel [open $::env(PBS_ROOT)/flow/eco.tcl]
set text [read $channel]
close $channel
set end [string first "if \{\[catch \{source" $text]
if {$end < 0} {
  puts "Error: no step dispatch found in flow/eco.tcl"
  exit 1
}
eval [string range $text 0 [expr {$end - 1}]]

if {[catch {source $::env(RC_DIR)/rc_$::eco_step.tcl} message]} {
  puts "Error: eco step $::eco_step failed: $message"
  puts $::errorInfo
  exit 1
}
eco_note "done"
exit 0

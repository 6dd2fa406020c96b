# Clear-on-read ECO steps

# Take the clip-count ECO's procedures, everything ahead of its step dispatch,
# which take the timing ECO's in turn
set channel [open $::env(RC_DIR)/../clip_count/eco.tcl]
set text [read $channel]
close $channel
set end [string first "if \{\[catch \{source" $text]
if {$end < 0} {
  puts "Error: no step dispatch found in eco/clip_count/eco.tcl"
  exit 1
}
eval [string range $text 0 [expr {$end - 1}]]
set ::eco_prefix eco_read_clear

if {[catch {source $::env(RC_DIR)/rc_$::eco_step.tcl} message]} {
  puts "Error: eco step $::eco_step failed: $message"
  puts $::errorInfo
  exit 1
}
eco_note "done"
exit 0

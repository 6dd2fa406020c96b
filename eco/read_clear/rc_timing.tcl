# Timing of the clear-on-read change

set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set label $::env(RC_LABEL)
eco_load $::env(ECO_INPUT) $corner $mode $::env(ECO_SPEF)
set block [ord::get_db_block]
set out [open $::env(RC_TIMING) a]

# Read the clock leaves that the change joined
set leaves {}
set channel [open $::env(RC_REPORT)]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "clock"} {
    lappend leaves [lindex $line 3]
  }
}
close $channel
if {![llength $leaves]} {
  error "no clock leaf in $::env(RC_REPORT)"
}

# Worst slack at the registers that the change feeds
# Timing paths through every new net at once takes hours, so the change is
# judged at its endpoints: the counters, the clear's flip-flops and the queue
# entries' read value bits.
set endpoints {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_path*.u_drive.clips*} $name] ||
      ([regexp {^u_config\.u_queue\.g_entry.*\.entry\\\[(\d+)\\\]} $name -> bit] && $bit <= 15)} {
    lappend endpoints $name/D
  }
}
set channel [open $::env(RC_REPORT)]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "clocked"} {
    foreach name [lrange $line 2 end] {
      lappend endpoints $name/D
    }
  }
}
close $channel
if {[llength $endpoints] != 2 * 16 + 4 * 16 + 10} {
  error "found [llength $endpoints] endpoints of the change, not 106"
}
foreach side {max min} {
  set worst ""
  foreach name $endpoints {
    set slack [get_property [get_pins $name] slack_$side]
    if {$slack ne "" && ($worst eq "" || $slack < [lindex $worst 0])} {
      set worst [list $slack $name]
    }
  }
  puts $out [format "%-10s %-3s %-5s %-4s worst at the change's endpoints %8.1f ps at %s" $label $corner $mode $side {*}$worst]
}

# Worst path through each stage of each path's clear
# The new clear ends at the stage's registers in the bank, the pending clear
# runs from them to the counters, and the hold zeroes the counters' read.
# The start database has none of the change's nets.
if {$label ne "start"} {
  foreach path_index {0 1} {
    foreach {stage net_name} [list start rc_new_clear_$path_index counters rc_pending_$path_index \
        hold rc_hold_drive_$path_index] {
      set net [get_nets -quiet $net_name]
      if {![llength $net]} {
        error "no net $net_name"
      }
      set path [lindex [find_timing_paths -path_delay max -through $net -group_path_count 1 -endpoint_path_count 1] 0]
      puts $out [format "%-10s %-3s %-5s max  clear of path %d, %-8s %8.1f ps at %s" $label $corner $mode $path_index $stage \
        [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
      report_checks -path_delay max -through $net -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
    }
  }
}

# Whole block
foreach side {setup hold} {
  lassign [eco_slack $side] worst failing
  puts $out [format "%-10s %-3s %-5s %-5s worst of the block %8.1f ps, %d endpoints below 0" $label $corner $mode $side $worst $failing]
}

# Clock arrival of every sink on the joined leaves
foreach name $leaves {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no clock net $name"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    # The property comes in the SDC's unit, ps
    set arrival [get_property $pin arrival_max_rise]
    puts $out [format "%-10s %-3s %-5s leaf %s %s %.1f ps" $label $corner $mode $name [get_full_name $pin] $arrival]
  }
}
close $out
eco_note "timing of $label at $corner in $mode written"

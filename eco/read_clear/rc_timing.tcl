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

# Worst paths through the change's own nets
set change_nets [get_nets -quiet rc_*]
if {[llength $change_nets]} {
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -through $change_nets -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      error "no $side path through the change's nets"
    }
    set path [lindex $paths 0]
    puts $out [format "%-10s %-3s %-5s %-4s worst through the change %8.1f ps  %s -> %s" $label $corner $mode $side \
      [expr {[$path slack] * 1e12}] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
  foreach path_index {0 1} {
    set clear [get_nets -quiet rc_clear_$path_index]
    if {[llength $clear]} {
      set paths [find_timing_paths -path_delay max -through $clear -group_path_count 1 -endpoint_path_count 1]
      set path [lindex $paths 0]
      puts $out [format "%-10s %-3s %-5s max  clear of path %d        %8.1f ps  %s -> %s" $label $corner $mode $path_index \
        [expr {[$path slack] * 1e12}] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
      report_checks -path_delay max -through $clear -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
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

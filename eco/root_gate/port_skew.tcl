# Port register skew by threshold-voltage swaps of clock leaf buffers
# The specification holds every register on a port path within 30 ps of the
# mean clock arrival of its clock, and sign-off measures it in both modes. In
# shift mode the clk_frm registers share scan_clk with the clk_dfe ones, whose
# tree reaches them earlier. The step swaps the clock buffers that drive the
# registers furthest from the mean, the leaf first and then its parent, one
# threshold voltage faster for a late register and slower for an early one.
# Every corner is loaded in the mode of ECO_MODE. A swap stays only where the
# largest offset falls, the worst setup slack stays at or above the smaller
# of its start and the guard, no more endpoints fail, and the worst hold
# slack stays at or above the smaller of its start and the ECO's hold margin.
# The functional step runs last and refuses a start that the shift step left
# failing. A swap keeps every wire, so the result needs no route.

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

set target $::env(RG_PORT_SKEW)
set setup_guard $::env(RG_SETUP_GUARD)
set hold_margin $::env(ECO_HOLD_MARGIN)
set mode $::env(ECO_MODE)
eco_load $::env(ECO_INPUT) {SS TT FF} $mode $::env(ECO_SPEF)
set block [ord::get_db_block]

proc slower {master} {
  if {[regexp {^(.*_ASAP7_75t_)SL$} $master -> base]} {
    return ${base}L
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $master -> base]} {
    return ${base}R
  }
  return ""
}

# Registers on port paths
# Data inputs reach registers forward through combinational cells, and
# outputs are reached backward from registers. Clock, scan and reset pins
# end a walk without a register.
set registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set queue [list $net]
  array unset seen
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] == $forward} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        if {!$forward || [[$iterm getMTerm] getName] eq "D"} {
          lappend registers [$inst getName]
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [$other isOutputSignal] == $forward && [[$other getNet] getSigType] eq "SIGNAL"} {
          lappend queue [$other getNet]
        }
      }
    }
  }
}
set registers [lsort -unique $registers]

# Offsets from each clock's mean, in ps, as a list of {register offset clock}
proc offsets {registers} {
  array set by_clock {}
  foreach name $registers {
    set pin [sta::find_pin $name/CLK]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) > 1e6} {
      continue
    }
    lappend by_clock([get_full_name [lindex $clocks 0]]) [list $name $arrival]
  }
  set result {}
  foreach clock [array names by_clock] {
    set sum 0.0
    foreach entry $by_clock($clock) {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    set mean [expr {$sum / [llength $by_clock($clock)]}]
    foreach entry $by_clock($clock) {
      lappend result [list [lindex $entry 0] [expr {[lindex $entry 1] - $mean}] $clock]
    }
  }
  return [lsort -real -index 1 $result]
}

proc largest {offsets} {
  return [expr {max(-[lindex $offsets 0 1], [lindex $offsets end 1])}]
}

# Clock buffers from the register up, leaf first
proc clock_buffers {name} {
  set buffers {}
  set iterm [[[ord::get_db_block] findInst $name] findITerm CLK]
  while {[llength $buffers] < 2} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend buffers [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
  return $buffers
}

proc failing_count {} {
  return [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
}

set offsets [offsets $registers]
eco_note [format "%d port registers, largest offset %.1f ps (%s %+.1f, %s %+.1f)" [llength $offsets] [largest $offsets] \
  [lindex $offsets 0 0] [lindex $offsets 0 1] [lindex $offsets end 0] [lindex $offsets end 1]]
lassign [eco_report_slack setup "$mode before port skew swaps"] setup_start
lassign [eco_report_slack hold "$mode before port skew swaps"] hold_start
if {$setup_start < 0 || $hold_start < 0} {
  error "the $mode mode starts with a setup or hold violation"
}

set kept 0
set tried {}
while {[largest $offsets] > $target} {
  set worst [expr {-[lindex $offsets 0 1] > [lindex $offsets end 1] ? [lindex $offsets 0] : [lindex $offsets end]}]
  lassign $worst name offset
  set swapped 0
  foreach inst [clock_buffers $name] {
    set master [[$inst getMaster] getName]
    set next [expr {$offset > 0 ? [faster $master] : [slower $master]}]
    if {$next eq "" || [$inst getName] in $tried} {
      continue
    }
    lappend tried [$inst getName]
    set before [largest $offsets]
    set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
    set failing_before [failing_count]
    set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
    $inst swapMaster [[ord::get_db] findMaster $next]
    set trial [offsets $registers]
    set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]
    set message [format "%s %s to %s for %s at %+.1f ps: largest %.1f to %.1f ps, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
      [$inst getName] $master $next $name $offset $before [largest $trial] $setup_before $setup_after $hold_before $hold_after]
    if {[largest $trial] < $before - 0.1 && $setup_after >= min($setup_before, $setup_guard) \
        && [failing_count] <= $failing_before && $hold_after >= min($hold_before, $hold_margin)} {
      eco_note "kept $message"
      set offsets $trial
      incr kept
      set swapped 1
      break
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    eco_note "undone $message"
  }
  if {!$swapped} {
    break
  }
}

set offsets [offsets $registers]
eco_note [format "%d swaps kept, largest offset %.1f ps against %.1f ps (%s %+.1f, %s %+.1f)" $kept [largest $offsets] $target \
  [lindex $offsets 0 0] [lindex $offsets 0 1] [lindex $offsets end 0] [lindex $offsets end 1]]
eco_report_slack setup "$mode after port skew swaps"
eco_report_slack hold "$mode after port skew swaps"
write_db $::env(ECO_OUTPUT)

# Skew schedule fit on extracted parasitics

proc arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc is_macro {inst} {
  return [string match fakeregfile* [[$inst getMaster] getName]]
}

proc is_delay {inst} {
  return [expr {[string match clock_delay_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}

proc only_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

# Delay cells in front of a pin, nearest first
proc delay_chain {iterm} {
  set chain {}
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_delay [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    if {[only_load [$driver getNet]] eq ""} {
      break
    }
    lappend chain $inst
    set iterm [$inst findITerm A]
  }
  return $chain
}

# Mean of every register clock pin, as the skew schedule counts offsets
proc register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Read the schedule
# Each row gives the intent and how far a pin may land early or late of it.
set ::schedule_rows {}
set table [open $::env(PBS_ROOT)/flow/skew_schedule.csv]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line ,] pattern offset early late
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "schedule row without its early and late bounds: $line"
  }
  lappend ::schedule_rows $pattern [list $offset $early $late]
}
close $table

proc schedule_row {name} {
  foreach {pattern row} $::schedule_rows {
    if {[string match $pattern [string map {\\ ""} $name]]} {
      return $row
    }
  }
  error "no schedule row for $name"
}

# Clock pins of every macro, each write clock ahead of its read clock
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_macro $inst]} {
      lappend pins [$inst findITerm wclk] [$inst findITerm rclk]
    }
  }
  return $pins
}

# Goal and window of one pin
# A window macro's read clock launches the read-merge-write loop that its own
# write clock captures, so a write clock that lands early costs the loop as
# much as a late read clock. The read clock's goal moves early by the write
# clock's error, and its early bound shrinks by as much, so that the pair
# stays at least its intended distance apart inside the read clock's window.
proc pin_window {iterm mean} {
  set label [string map {\\ ""} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  lassign [schedule_row $label] offset early late
  set goal [expr {$mean + $offset}]
  if {[string match *.u_window_ram.u_macro/rclk $label]} {
    set write [[$iterm getInst] findITerm wclk]
    set write_offset [lindex [schedule_row [string map {/rclk /wclk} $label]] 0]
    set shift [expr {max(-$early, min(0.0, [arrival $write] - $mean - $write_offset))}]
    set goal [expr {$goal + $shift}]
    set early [expr {$early + $shift}]
  }
  return [list $offset $goal $early $late]
}

# Threshold-voltage versions of one cell, which share its footprint
proc vt_versions {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base]} {
    return [list $master]
  }
  return [list ${base}L ${base}R ${base}SL]
}

# Fit a pin into its window by choosing a master for each cell
# Every combination of the given choices is timed. A result inside the window
# scores its distance from the aim, by default the window's centre, and each
# SLVT cell costs a little, so that LVT and RVT come first. A result outside it
# scores far worse, by its distance from the window.
proc fit_masters {iterm goal early late cells choices {aim ""}} {
  if {$aim eq ""} {
    set aim [expr {$goal + ($late - $early) / 2.0}]
  }
  set combinations [list {}]
  foreach options $choices {
    set grown {}
    foreach combination $combinations {
      foreach option $options {
        lappend grown [concat $combination [list $option]]
      }
    }
    set combinations $grown
  }
  set best {}
  set best_cost 1e9
  foreach combination $combinations {
    foreach cell $cells master $combination {
      if {[[$cell getMaster] getName] ne $master} {
        $cell swapMaster [[ord::get_db] findMaster $master]
      }
    }
    set now [arrival $iterm]
    set error [expr {$now - $goal}]
    set cost [expr {abs($now - $aim) + 0.5 * [llength [lsearch -all $combination *_SL]]}]
    if {$error < -$early || $error > $late} {
      set cost [expr {1000.0 + max(-$early - $error, $error - $late)}]
    }
    if {$cost < $best_cost} {
      set best $combination
      set best_cost $cost
    }
  }
  foreach cell $cells master $best {
    if {[[$cell getMaster] getName] ne $master} {
      $cell swapMaster [[ord::get_db] findMaster $master]
    }
  }
  return [expr {[arrival $iterm] - $goal}]
}

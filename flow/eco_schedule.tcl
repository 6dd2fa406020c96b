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
# Unused spare flip-flops (pbs_spare_*) have their clock pins tied and no
# arrival, so they are left out.
proc register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {[string match pbs_spare_* [get_full_name $pin]] && abs([get_property $pin arrival_max_rise]) > 1e6} {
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
# One macro clock pin's feed as the trim and the refit read it
# Returns the pin's label, its window (offset, goal, early and late bounds),
# the early buffer and the delay cells in front of it, their masters, and the
# pin's error from its goal before any change.
proc pin_feed {iterm mean} {
  set label [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [pin_window $iterm $mean] offset goal early late
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  if {![string match clock_early_* [$buffer getName]]} {
    error "$label is not fed by an early buffer"
  }
  set cells [concat [list $buffer] [delay_chain [$buffer findITerm A]]]
  set before [lmap cell $cells {[$cell getMaster] getName}]
  set start [expr {[arrival $iterm] - $goal}]
  return [list $label $offset $goal $early $late $cells $before $start]
}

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

# Put a delay cell in front of a pin
# It is named with ::delay_prefix, counted in ::eco_added and made of
# ::delay_cell, which the step that sources this file sets.
proc add_delay {iterm} {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set name $::delay_prefix[incr ::eco_added]
  insert_buffer -net [[$iterm getNet] getName] \
    -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
    -buffer_cell $::delay_cell \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
}

# Take out the delay cell right in front of a pin
proc remove_delay {iterm} {
  set inst [[[$iterm getNet] getFirstOutput] getInst]
  set upstream [[$inst findITerm A] getNet]
  set old_net [$iterm getNet]
  $iterm disconnect
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $old_net
  $iterm connect $upstream
  incr ::eco_removed
}

# Levels above a macro's early buffer, up to its clock gate or below its tap
# A pin moved onto a tap or the trunk would send that net back to the router,
# and every arrival below it would move.
proc feed_levels {buffer} {
  set levels {}
  set net [[$buffer findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getName] in {clock_trunk clock_trunk_east} ||
        [string match clock_tap_* [[$driver getInst] getName]]} {
      break
    }
    lappend levels $net
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $levels
}

# Fit one macro clock pin into its window
# The pin is fed straight from its early buffer, whose size and threshold
# voltage set the last part of the delay, with the threshold voltage of the
# nearest delay cell in front of it. A pin that stays late moves up a level or
# loses a delay cell, and one that stays early gets a delay cell in front of
# the buffer, where each cell drives only the buffer's input and adds about
# 20 ps. The fit stops where it would return to a structure already tried.
set ::early_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::early_masters [concat {*}[lmap size $::early_sizes {vt_versions $size}]]

proc fit_pin {iterm goal early late} {
  while {[llength [delay_chain $iterm]]} {
    remove_delay $iterm
  }
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  if {![string match clock_early_* [$buffer getName]]} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not fed by an early buffer"
  }
  set input [$buffer findITerm A]
  set tried {}
  for {set round 0} {$round < 8} {incr round} {
    set chain [delay_chain $input]
    lappend tried [list [[$input getNet] getName] [llength $chain]]
    set cells [list $buffer]
    set choices [list $::early_masters]
    if {[llength $chain]} {
      lappend cells [lindex $chain 0]
      lappend choices [vt_versions [[[lindex $chain 0] getMaster] getName]]
    }
    set error [fit_masters $iterm $goal $early $late $cells $choices]
    if {$error >= -$early && $error <= $late} {
      break
    }
    if {$error > $late && [llength $chain]} {
      set next [list [[$input getNet] getName] [expr {[llength $chain] - 1}]]
      if {$next in $tried} {
        break
      }
      remove_delay $input
    } elseif {$error > $late} {
      set levels [feed_levels $buffer]
      if {[llength $levels] < 2} {
        break
      }
      $input disconnect
      $input connect [lindex $levels 1]
    } else {
      set next [list [[$input getNet] getName] [expr {[llength $chain] + 1}]]
      if {$next in $tried} {
        break
      }
      add_delay $input
    }
  }

  # Leave the trim a fine step on a window read clock
  # A lone buffer at a macro clock pin drives its 25 fF, where one threshold-
  # voltage step of a BUFx4 is 19 ps at SS, more than the window read clock's
  # window of about 10 ps: in r20 the trim left the read clock of pass 0,
  # path 0 0.4 ps late and its read-merge-write loop 4.7 ps short. A window
  # read clock (the rows that are early of the mean and may not land late)
  # therefore keeps a delay cell in front of a larger buffer where such a pair
  # lands inside the window, so each swap moves it a few ps. Where none does,
  # the lone buffer stays. The rule covered every pin that may not land late
  # in r21 and r23, whose 20 delay cells came with an ECO route that did not
  # finish in r23; with the four window read clocks alone, the whole ECO on
  # r20's database routed clean and ended at -0.6 ps (runs/r20_make_signoff.rst).
  if {$late == 0 && $::fit_offset < 0 && ![llength [delay_chain $input]]} {
    set lone [[$buffer getMaster] getName]
    add_delay $input
    set delay [lindex [delay_chain $input] 0]
    set error [fit_masters $iterm $goal $early $late [list $buffer $delay] \
      [list $::early_masters [vt_versions [[$delay getMaster] getName]]]]
    if {$error < -$early || $error > $late} {
      remove_delay $input
      $buffer swapMaster [[ord::get_db] findMaster $lone]
    }
  }
  return [expr {[arrival $iterm] - $goal}]
}

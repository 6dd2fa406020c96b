# Macro clock pins, branch balance and skew schedule

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::delay_cell BUFx2_ASAP7_75t_L
set ::clock_inserted 0

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match ICG* $master]}]
}

proc is_macro {inst} {
  return [string match fakeregfile* [[$inst getMaster] getName]]
}

# Clock pins of the registers below a pin
proc group_sinks {root} {
  set sinks {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      lappend sinks $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend pending $load
        }
      }
    }
  }
  return $sinks
}

proc mean_arrival {sinks} {
  set sum 0.0
  set count 0
  foreach iterm $sinks {
    if {[is_macro [$iterm getInst]]} {
      continue
    }
    set sum [expr {$sum + [arrival $iterm]}]
    incr count
  }
  if {$count == 0} {
    return 0.0
  }
  return [expr {$sum / $count}]
}

# Registers and branch roots below the trunk drives
# A wide die has a second drive for the east taps (clock_trunk_east).
proc trunk_sinks {} {
  set sinks {}
  foreach name {clock_trunk_drive clock_trunk_east_drive} {
    set drive [[ord::get_db_block] findInst $name]
    if {$drive ne "NULL"} {
      lappend sinks {*}[group_sinks [$drive findITerm A]]
    }
  }
  return $sinks
}

proc trunk_loads {} {
  set loads {}
  foreach name {clock_trunk clock_trunk_east} {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      lappend loads {*}[$net getITerms]
    }
  }
  return $loads
}

# Delay one pin by a chain of buffers in front of it
proc delay_pin {iterm count} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}]
  set y [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]
  for {set index 0} {$index < $count} {incr index} {
    set name clock_delay_[incr ::clock_inserted]
    insert_buffer -net [[$iterm getNet] getName] \
      -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -buffer_cell $::delay_cell -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
  }
}

# Bring a pin up to a goal arrival with delay cells, without overshoot
# The cells go in front of a given pin, by default the one that is measured.
proc trim_pin {iterm goal {at {}}} {
  if {$at eq ""} {
    set at $iterm
  }
  set step 25.0
  for {set round 0} {$round < 4} {incr round} {
    set now [arrival $iterm]
    set count [expr {int(floor(($goal - $now) / $step + 0.3))}]
    if {$count <= 0} {
      break
    }
    delay_pin $at $count
    set step [expr {max(8.0, ([arrival $iterm] - $now) / $count)}]
  }
}

# Move a branch toward a target mean arrival with delay cells
# The step of one cell is measured on the branch itself, so each branch takes
# up to three rounds, the first of which stays short of the target.
proc shift_group {label root sinks target} {
  # Leave a branch that feeds only macro pins
  set registers 0
  foreach iterm $sinks {
    if {![is_macro [$iterm getInst]]} {
      incr registers
    }
  }
  if {$registers == 0} {
    return
  }
  set start [mean_arrival $sinks]
  set step 20.0
  for {set round 0} {$round < 3} {incr round} {
    set before [mean_arrival $sinks]
    if {$round == 0} {
      set count [expr {int(floor(($target - $before) / $step))}]
    } else {
      set count [expr {int(round(($target - $before) / $step))}]
    }
    if {$count <= 0} {
      break
    }
    delay_pin $root $count
    set after [mean_arrival $sinks]
    set step [expr {max(8.0, ($after - $before) / $count)}]
  }
  puts [format "clock group %-48s mean %6.1f ps to %6.1f ps (target %6.1f)" $label $start [mean_arrival $sinks] $target]
}

# Levels of a branch from a net up to its clock gate, or below its tap
# A pin fed from a tap or the trunk would load it with a long wire and make a
# whole quadrant late, so only the gates' outputs are open to the read clocks.
proc branch_levels {net} {
  set levels {}
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match clock_tap_* [$driver getName]]} {
      return $levels
    }
    lappend levels $net
    if {![is_buffer $driver] || [string match ICG* [[$driver getMaster] getName]]} {
      return $levels
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Move a pin's own buffer up its branch while the pin lands late
proc raise_pin {iterm buffer goal} {
  set levels [branch_levels [[$buffer findITerm A] getNet]]
  if {[llength $levels] == 0} {
    return
  }
  set index 0
  while {[arrival $iterm] > $goal + 8.0 && $index < [llength $levels] - 1} {
    incr index
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $levels $index]
    estimate_parasitics -placement
  }
}

# Join the macro clock pins
# Each pin aims at the centre of the window that its schedule row allows.
# Each pin first joins the clock net of the nearest register of its own unit,
# so it lands at the mean of that branch.
set schedule {}
set schedule_file [open $::env(PBS_ROOT)/flow/skew_schedule.csv]
gets $schedule_file
while {[gets $schedule_file line] >= 0} {
  lassign [split $line ,] pattern offset early late
  lappend schedule $pattern [expr {$offset + ($late - $early) / 2.0}]
}
close $schedule_file

proc unit_prefix {name} {
  regexp {^(u_path[0-9]+\.(gen_pass\\\[[0-9]+\\\]\.u_pass|u_lookahead))} $name prefix
  return $prefix
}

set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![is_macro $inst] && ![string match ICG* [$master getName]]} {
    lappend registers $inst
  }
}

set scheduled {}
foreach entry $::clock_macro_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set prefix [unit_prefix $inst_name]
  set pin_x [[$iterm getBBox] xMin]
  set pin_y [[$iterm getBBox] yMin]
  set candidates {}
  set gate [$block findInst $prefix.u_clock_gate.u_icg]
  if {$gate ne "NULL"} {
    foreach sink [group_sinks [$gate findITerm CLK]] {
      lappend candidates [$sink getInst]
    }
  } else {
    foreach register $registers {
      if {[string first $prefix [$register getName]] == 0} {
        lappend candidates $register
      }
    }
  }
  # A dummy load of the tree has no clock pin; in the derivative with spares
  # (r44) one stood nearest to a macro pin
  set best {}
  set best_distance 1e18
  foreach register $candidates {
    if {[is_macro $register] || [$register findITerm CLK] eq "NULL"} {
      continue
    }
    set box [$register getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  $iterm connect [[$best findITerm CLK] getNet]
  set offset 0
  foreach {pattern value} $schedule {
    if {[string match $pattern $inst_name/$pin_name]} {
      set offset $value
      break
    }
  }
  lappend scheduled [list $iterm $offset]
}
global_connect
estimate_parasitics -placement

# Apply the skew schedule
# The schedule's buffers come before the branch balance, because they load the
# roots of the branches that feed them. Each macro pin is fed through one
# buffer from the deepest level of its own branch that lands it early enough,
# up to the branch's clock gate or tap. Pins at the mean take the same path,
# because the wire to a macro's pin edge would leave them late on a register's
# leaf. The balance moves the mean, so the pins are raised and trimmed to their
# intent only after it.
set mean [mean_arrival [trunk_sinks]]
set ::clock_branch_delay 40.0
set early_buffers {}
puts [format "clock mean arrival of the gated registers %.1f ps" $mean]
foreach entry $scheduled {
  lassign $entry iterm offset
  set goal [expr {$mean + $offset}]
  set inst [$iterm getInst]
  set label [$inst getName]/[[$iterm getMTerm] getName]

  set levels [branch_levels [$iterm getNet]]
  if {[llength $levels] == 0} {
    set levels [list [$iterm getNet]]
  }

  # Feed the pin through a new buffer from the deepest level predicted to land
  # it early enough, and move up while it still lands late. The delay
  # of the buffer and its wire is learned from the pins already joined.
  set index 0
  foreach candidate $levels {
    if {[arrival [$candidate getFirstOutput]] + $::clock_branch_delay <= $goal + 5.0} {
      break
    }
    incr index
  }
  set index [expr {min($index, [llength $levels] - 1)}]

  # Hang the named pins at the top of their branch through a stronger buffer
  # (PBS_EARLY_AT_GATE, PBS_EARLY_BUFFER). A deeper level would fall behind
  # the balance delay that later goes after the pass gate.
  set early_master BUFx4_ASAP7_75t_L
  if {[info exists ::env(PBS_EARLY_AT_GATE)] && [string match $::env(PBS_EARLY_AT_GATE) [string map {\\ ""} $label]]} {
    set index [expr {[llength $levels] - 1}]
    set early_master $::env(PBS_EARLY_BUFFER)
  }
  set name clock_early_[incr ::clock_inserted]
  if {$early_master ne "BUFx4_ASAP7_75t_L"} {
    set at_gate($name) 1
  }
  set early_net [odb::dbNet_create $block ${name}_net]
  $early_net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $early_master] $name]
  $buffer setLocation [[$iterm getBBox] xMin] [[$iterm getBBox] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $early_net
  $iterm disconnect
  $iterm connect $early_net
  [$buffer findITerm A] connect [lindex $levels $index]
  global_connect
  estimate_parasitics -placement
  raise_pin $iterm $buffer $goal
  set level_arrival [arrival [[[$buffer findITerm A] getNet] getFirstOutput]]
  set ::clock_branch_delay [expr {0.5 * $::clock_branch_delay + 0.5 * ([arrival $iterm] - $level_arrival)}]
  lappend early_buffers $buffer
  puts [format "clock schedule %-56s aim %+5.1f ps, now %+6.1f ps" $label $offset [expr {[arrival $iterm] - $mean}]]
}


# Balance the branches
# Every branch root is moved to the latest mean of the datapath branches. The
# bank's gates and free registers share one root, which moves first.
set branches {}
foreach load [trunk_loads] {
  if {[$load isInputSignal] && ![string match clock_early_* [[$load getInst] getName]]} {
    lappend branches [[$load getInst] getName] $load [group_sinks $load]
  }
}
set target 0.0
foreach {label root sinks} $branches {
  set target [expr {max($target, [mean_arrival $sinks])}]
}
# A pass's delay goes after its clock gate, in front of the root of the
# gate's own tree, so that the schedule's buffers on the gate's output stay
# early enough for the read clocks.
foreach {label root sinks} $branches {
  set inst [$root getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_path* [$inst getName]]} {
    set loads {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal] && ![string match clock_early_* [[$load getInst] getName]]} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 1} {
      set root [lindex $loads 0]
    }
  }
  shift_group $label $root $sinks $target
}

set config_drive [[$block findInst clock_config_drive] findITerm A]
set config_branches {}
set config_latest 0.0
foreach load [[$block findNet clock_config_top] getITerms] {
  if {[$load isInputSignal]} {
    set sinks [group_sinks $load]
    lappend config_branches [[$load getInst] getName] $load $sinks
    set config_latest [expr {max($config_latest, [mean_arrival $sinks])}]
  }
}
shift_group "register bank" $config_drive [group_sinks $config_drive] \
  [expr {[mean_arrival [group_sinks $config_drive]] + $target - $config_latest}]
foreach {label root sinks} $config_branches {
  shift_group $label $root $sinks $target
}

set frm_net [$block findNet $::clock_frm_net]
foreach load [$frm_net getITerms] {
  if {[$load isInputSignal]} {
    shift_group "clk_frm [[$load getInst] getName]" $load [group_sinks $load] $target
  }
}

# Trim the macro pins to the balanced mean
# Balancing moves the mean, and the schedule's buffers load the branch roots,
# so every macro pin is brought back to its intent with delay cells.
estimate_parasitics -placement
set mean [mean_arrival [trunk_sinks]]
puts [format "clock mean arrival of the gated registers after balancing %.1f ps" $mean]
foreach entry $scheduled buffer $early_buffers {
  lassign $entry iterm offset
  set goal [expr {$mean + $offset}]
  raise_pin $iterm $buffer $goal
  # A delay cell in front of a macro's clock pin drives the pin's large load
  # and moved a read clock by 60 ps in one step, so a pin hung at its gate is
  # trimmed at its buffer's input.
  if {[info exists at_gate([$buffer getName])]} {
    trim_pin $iterm $goal [$buffer findITerm A]
  } else {
    trim_pin $iterm $goal
  }
  puts [format "clock trim %-60s aim %+5.1f ps, now %+6.1f ps" \
    [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $offset [expr {[arrival $iterm] - $mean}]]
}

global_connect

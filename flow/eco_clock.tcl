# Clock balance on extracted parasitics

eco_load $::eco_dir/input.odb SS func $::env(ECO_SPEF)
source $::env(PBS_ROOT)/flow/eco_schedule.tcl
set block [ord::get_db_block]
set ::delay_cell BUFx2_ASAP7_75t_L
set ::delay_prefix clock_delay_eco_
set ::eco_added 0
set ::eco_removed 0

# Registers below a clock pin, through buffers and clock gates
proc group_sinks {root} {
  set sinks {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      if {![is_macro [$iterm getInst]]} {
        lappend sinks $iterm
      }
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend pending $load
          }
        }
      }
    }
  }
  return $sinks
}

proc mean_arrival {sinks} {
  set sum 0.0
  foreach iterm $sinks {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  return [expr {$sum / max(1, [llength $sinks])}]
}

# Move a branch to a target mean, one delay cell at a time
proc shift_branch {label pin sinks target} {
  set start [mean_arrival $sinks]
  set step 22.0
  for {set round 0} {$round < 8} {incr round} {
    set before [mean_arrival $sinks]
    set error [expr {$before - $target}]
    if {$error > 0.5 * $step && [llength [delay_chain $pin]]} {
      remove_delay $pin
    } elseif {$error < -0.5 * $step} {
      add_delay $pin
    } else {
      break
    }
    set after [mean_arrival $sinks]
    if {abs($after - $before) > 4.0} {
      set step [expr {abs($after - $before)}]
    }
  }

  # Trim with the size of the last delay cell
  set chain [delay_chain $pin]
  if {[llength $chain]} {
    set cell [lindex $chain 0]
    set best {}
    set best_error 1e9
    foreach size $::trim_sizes {
      $cell swapMaster [[ord::get_db] findMaster $size]
      set error [expr {[mean_arrival $sinks] - $target}]
      if {abs($error) < abs($best_error)} {
        set best $size
        set best_error $error
      }
    }
    $cell swapMaster [[ord::get_db] findMaster $best]
  }
  eco_note [format "branch %-40s mean %6.1f ps to %6.1f ps (target %6.1f), %d delay cells" \
    $label $start [mean_arrival $sinks] $target [llength $chain]]
}
set ::trim_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# Find the trunk branches
# Each branch is adjusted at the pin after its delay cells: a tap's input, or
# for a pass gate the load after its own delay cells, which keeps the gate's
# output early for the scheduled read clocks.
set branches {}
set trunk_loads {}
foreach name {clock_trunk clock_trunk_east} {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend trunk_loads {*}[$net getITerms]
  }
}
foreach load $trunk_loads {
  if {![$load isInputSignal]} {
    continue
  }
  set pin $load
  while {[is_delay [$pin getInst]]} {
    set pin [only_load [[[$pin getInst] findITerm Y] getNet]]
  }
  set root $pin
  set inst [$pin getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set next [only_load [[$inst findITerm GCLK] getNet]]
    while {$next ne "" && [is_delay [$next getInst]]} {
      set next [only_load [[[$next getInst] findITerm Y] getNet]]
    }
    if {$next ne ""} {
      set pin $next
    }
  }
  lappend branches [$inst getName] $pin [group_sinks $root]
}

eco_report_slack setup "func SS before clock balance"
eco_report_slack hold "func SS before clock balance"
set mean [register_mean]
eco_note [format "register mean %.1f ps, insertion %.1f ps" $mean [tcl::mathfunc::max {*}[lmap pin [all_registers -clock_pins -edge_triggered] {get_property $pin arrival_max_rise}]]]
foreach {label pin sinks} $branches {
  eco_note [format "branch %-40s %5d registers, mean %6.1f ps, %d delay cells" \
    $label [llength $sinks] [mean_arrival $sinks] [llength [delay_chain $pin]]]
}

# Choose the common mean
# The target is the registers' mean over the branches. A late branch without
# delay cells to remove stays where it is.
set weighted 0.0
set count 0
foreach {label pin sinks} $branches {
  set branch_mean [mean_arrival $sinks]
  set weighted [expr {$weighted + $branch_mean * [llength $sinks]}]
  incr count [llength $sinks]
}
set target [expr {$weighted / $count}]
eco_note [format "branch target %.1f ps" $target]

# Balance the branches where asked
# A delay cell added or removed on a trunk branch sends the trunk back to the
# router, and the rerouted trunk moved the taps by more than the balance gained
# (r09), so the stage leaves the branches as routed unless told otherwise.
if {$::env(ECO_BALANCE_BRANCHES)} {
  foreach {label pin sinks} $branches {
    shift_branch $label $pin $sinks $target
  }
}

set mean [register_mean]
eco_note [format "register mean after branch balance %.1f ps" $mean]
set outside 0
foreach iterm [macro_clock_pins] {
  set label [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [pin_window $iterm $mean] offset goal early late
  set start [expr {[arrival $iterm] - $goal}]
  set ::fit_offset $offset
  set error [fit_pin $iterm $goal $early $late]
  if {$error < -$early || $error > $late} {
    incr outside
  }
  eco_note [format "schedule %-56s intent %+4.0f ps, goal %+6.1f ps (-%.1f/+%.1f), error %+6.1f ps to %+6.1f ps, %s" \
    $label $offset [expr {$goal - $mean}] $early $late $start $error [[[[[$iterm getNet] getFirstOutput] getInst] getMaster] getName]]
}

# Split long register leaves
# Sign-off holds every register clock pin to 60 ps at TT, where slews run
# about 6% below SS. One leaf of the tree stage in r16 and r17 spread its 24
# registers over 80 um of wire and reached 61.1 ps at TT, where an SLVT
# driver gained only 0.9 ps. The half of such a leaf's registers farther from
# its driver gets a copy of the driver of its own, placed at their centre, on
# the same input net, so the two halves stay at about the same depth.
set slew_limit $::env(ECO_LEAF_SLEW)
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_macro [$iterm getInst]] || ![[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend sinks $iterm
  }
  if {$worst <= $slew_limit || [llength $sinks] < 8} {
    continue
  }
  set source [[$driver getInst] getBBox]
  set far {}
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    lappend far [list [expr {abs([$box xMin] - [$source xMin]) + abs([$box yMin] - [$source yMin])}] $iterm]
  }
  set far [lrange [lsort -real -decreasing -index 0 $far] 0 [expr {[llength $far] / 2 - 1}]]
  set name clock_split_[incr split_count]
  set copy [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[[$driver getInst] findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    set iterm [lindex $entry 1]
    set box [[$iterm getInst] getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  eco_note [format "leaf %s: %d registers, worst slew %.1f ps at SS, %d moved to %s" \
    [$net getName] [llength $sinks] $worst [llength $far] $name]
}
global_connect

# Check the result
set mean [register_mean]
set insertion [tcl::mathfunc::max {*}[lmap pin [all_registers -clock_pins -edge_triggered] {get_property $pin arrival_max_rise}]]
eco_note [format "register mean %.1f ps, insertion %.1f ps, %d macro clock pins outside their window" $mean $insertion $outside]
eco_note "delay cells added $::eco_added, removed $::eco_removed"
eco_report_slack setup "func SS after clock balance"
eco_report_slack hold "func SS after clock balance"
if {$insertion > 350.0} {
  error [format "clock insertion %.1f ps is over 350 ps" $insertion]
}
write_db $::eco_dir/2_clock.odb

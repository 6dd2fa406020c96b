# Setup repair by threshold-voltage swaps on the launching clock branch
# The swap step speeds up the cells of a failing path, and with its launching
# register swapped too it may still fall short where the path starts on a
# clock branch that reaches its register late. In the three-pass
# derivative's r44 the last 7 failing endpoints (-5.3 ps at SS) were pass 2's
# floored registers of path 0, launched from a LOG_L configuration register
# whose clock arrived 311.5 ps after the edge, through the register bank's
# balancing delay cells, while the capturing leaf's arrived at 230.8 ps, and
# the swap step found no cell of the data path left to swap
# (runs/r44_3pass_spares.rst). This step swaps the buffers of the launching
# clock branch that the capturing clock does not share one threshold voltage
# faster, nearest the root first, so that the branch moves as a whole.
#
# Every corner is loaded, in the functional mode, because a faster launching
# clock costs hold at FF on every path that the branch starts. A swap stays
# only where its endpoint improves, the worst setup slack and the count of
# failing endpoints get no worse, and the worst hold slack over SS, TT and FF
# stays at or above the ECO's hold margin (or at the figure it started from,
# where that is lower). A swap keeps every wire, so the result needs no route.

eco_load $::env(ECO_INPUT) {SS TT FF} func $::env(ECO_SPEF)
set block [ord::get_db_block]
set margin $::env(ECO_SWAP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
eco_report_slack setup "func before launch swaps"
eco_report_slack hold "func before launch swaps"

# Cells of a clock path, from the root side down to the register
# The walk climbs from a clock pin through buffers, inverters and clock gates
# and stops at the first other cell (the root's clock mux) or at a port.
proc clock_cells {iterm} {
  set cells {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      break
    }
    set cells [linsert $cells 0 $inst]
  }
  return $cells
}

proc register_clock {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![[$inst getMaster] isSequential]} {
    return "NULL"
  }
  return [$inst findITerm CLK]
}

proc failing_count {} {
  return [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
}

set kept 0
set tried_names {}
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
  if {![llength $paths]} {
    break
  }
  # Take the names first, since a swap invalidates the timer's paths
  set cases {}
  foreach path $paths {
    set launch [register_clock [get_property $path startpoint]]
    set capture [register_clock [get_property $path endpoint]]
    if {$launch eq "NULL" || $capture eq "NULL"} {
      continue
    }
    set shared {}
    foreach cell [clock_cells $capture] {
      lappend shared [$cell getName]
    }
    set branch {}
    foreach cell [clock_cells $launch] {
      if {[lsearch -exact $shared [$cell getName]] < 0 && [string match BUF* [[$cell getMaster] getName]]} {
        lappend branch [$cell getName]
      }
    }
    lappend cases [get_full_name [get_property $path endpoint]] $branch
  }
  set paths_found [llength $paths]
  unset paths
  set tried 0
  foreach {endpoint_name branch} $cases {
    set endpoint [get_pins $endpoint_name]
    # A swap for an earlier endpoint may have lifted this one already
    if {[get_property $endpoint slack_max] >= $margin} {
      continue
    }
    foreach name $branch {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set next [faster $master]
      if {$next eq "" || [lsearch -exact $tried_names $name] >= 0} {
        continue
      }
      lappend tried_names $name
      set before [get_property $endpoint slack_max]
      set worst_before [sta::worst_slack_cmd max]
      set failing_before [failing_count]
      set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
      $inst swapMaster [[ord::get_db] findMaster $next]
      incr tried
      set after [get_property $endpoint slack_max]
      set hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]
      if {$after > $before + 0.1 && [sta::worst_slack_cmd max] >= $worst_before && [failing_count] <= $failing_before \
          && $hold_after >= min($hold_before, $hold_margin)} {
        incr kept
        eco_note [format "%s %s to %s, %s %.1f to %.1f ps, worst hold %.1f to %.1f ps" $name $master $next \
          $endpoint_name $before $after $hold_before $hold_after]
      } else {
        $inst swapMaster [[ord::get_db] findMaster $master]
        eco_note [format "%s %s to %s undone: %s %.1f to %.1f ps, worst hold %.1f to %.1f ps" $name $master $next \
          $endpoint_name $before $after $hold_before $hold_after]
      }
      if {[get_property $endpoint slack_max] >= $margin} {
        break
      }
    }
  }
  eco_note [format "round %d: %d paths below %.1f ps, %d launch clock swaps tried, %d kept in all" \
    $round $paths_found $margin $tried $kept]
  if {!$tried} {
    break
  }
}
eco_report_slack setup "func after launch swaps"
eco_report_slack hold "func after launch swaps"
write_db $::env(ECO_OUTPUT)

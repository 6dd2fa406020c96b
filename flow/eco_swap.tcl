# Setup repair by threshold-voltage swaps on the final routed database

eco_load $::env(ECO_INPUT) SS func $::env(ECO_SPEF)
set block [ord::get_db_block]
eco_report_slack setup "func SS before swaps"
eco_report_slack hold "func SS before swaps"

# Speed up the cells of each failing path
# The repairs are timed before their new wires exist, and the routed result
# lost up to 17 ps on a few paths (r16). A swap keeps every wire, so the cells
# on each path below the margin are swapped one threshold voltage faster, and
# a swap stays only where it improves its endpoint. A cell that short paths
# also pass through keeps its threshold voltage, because hold at FF is
# smaller than at SS by up to about 25 ps.
set margin $::env(ECO_SWAP_MARGIN)
set hold_guard $::env(ECO_SWAP_HOLD_GUARD)

# A build may let the launching registers be swapped too (ECO_SWAP_REGISTERS),
# where a configuration register starts a path on a late leaf.
set swap_registers [expr {[info exists ::env(ECO_SWAP_REGISTERS)] && $::env(ECO_SWAP_REGISTERS)}]
set kept 0
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
  if {![llength $paths]} {
    break
  }
  # Take the names first, since a swap invalidates the timer's paths
  set cases {}
  foreach path $paths {
    set drivers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend drivers [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
      }
    }
    lappend cases [get_full_name [get_property $path endpoint]] $drivers
  }
  set paths_found [llength $paths]
  unset paths
  set tried 0
  foreach {endpoint_name drivers} $cases {
    set endpoint [get_pins $endpoint_name]
    foreach {cell_name pin_name} $drivers {
      set inst [sta::sta_to_db_inst [get_cells $cell_name]]
      set master [[$inst getMaster] getName]
      set next [faster $master]
      set sequential [[$inst getMaster] isSequential]
      if {$sequential && $swap_registers && ![string match ICG* $master] && ![string match DLL* $master]} {
        set sequential 0
      }
      if {$next eq "" || $sequential || [string match clock_* [$inst getName]]} {
        continue
      }
      set hold [get_property [get_pins $pin_name] slack_min]
      if {$hold eq "" || $hold < $hold_guard} {
        continue
      }
      set before [get_property $endpoint slack_max]
      $inst swapMaster [[ord::get_db] findMaster $next]
      incr tried
      if {[get_property $endpoint slack_max] > $before + 0.1} {
        incr kept
        eco_note [format "%s %s to %s, %s %.1f to %.1f ps" $cell_name $master $next $endpoint_name \
          $before [get_property $endpoint slack_max]]
      } else {
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
      if {[get_property $endpoint slack_max] >= $margin} {
        break
      }
    }
  }
  eco_note [format "round %d: %d paths below %.1f ps, %d swaps tried, %d kept in all" \
    $round $paths_found $margin $tried $kept]
  if {!$tried} {
    break
  }
}

# Check the result
set cells [llength [$block getInsts]]
set slvt 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
eco_note [format "SLVT %d of %d cells (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {$slvt > 0.25 * $cells} {
  error "SLVT share over 25% after the swaps"
}
# Leave the totals to a new session
# After the swaps this session's worst slack read -417 ps on r16's database,
# where a new session read -4.6 ps, so the result is judged in its own session.
write_db $::env(ECO_OUTPUT)

# Scan chain order by clock arrival

# A shift step from an early clock branch into a late one is a hold race, so
# each run of flops between lockup latches is put in order of falling clock
# arrival once the tree is built. The chains keep their members, lengths and
# lockup latches. Arrivals are bucketed, and each bucket keeps the serpentine
# column order of the stitch, so that the links stay short.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bucket_ps 10.0
set column_dbu [expr {int(4.32 * $dbu)}]

proc scan_pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match SDF* $master] && $pin eq "SI"} {
    return flop
  }
  if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
    return latch
  }
  if {[string match scan_out_buffer_* [$inst getName]] && $pin eq "A"} {
    return port
  }
  return ""
}

# Find the one chain pin that a scan output reaches through buffers
proc scan_next {net} {
  set found {}
  set pending [list $net]
  set visited 0
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[incr visited] > 64} {
      error "scan reorder: more than 64 buffers below [$net getName]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[scan_pin_kind $iterm] ne ""} {
        lappend found $iterm
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan reorder: [llength $found] chain pins below [$net getName]"
  }
  return [lindex $found 0]
}

# Count the loads of a scan output that are not synchronizer flops
proc functional_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [scan_pin_kind $iterm] ne ""} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match SDF* [$master getName]]} {
      continue
    }
    incr count
  }
  return $count
}

proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# Walk each chain into runs between lockup latches
set moved 0
set runs 0
for {set chain 0} {1} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    break
  }
  set pin [scan_next [$port getNet]]
  set members {}
  while {1} {
    set kind [scan_pin_kind $pin]
    if {$kind eq "flop"} {
      set inst [$pin getInst]
      set box [$inst getBBox]
      lappend members [list $inst [$pin getNet] [$box xMin] [$box yMin] [clock_arrival $inst]]
      set pin [scan_next [[$inst findITerm QN] getNet]]
      continue
    }

    # Order the run and link it again
    set count [llength $members]
    if {$count > 1} {
      set keyed {}
      foreach member $members {
        lassign $member inst link x y arrival
        set bucket [expr {int(floor($arrival / $bucket_ps))}]
        set column [expr {$x / $column_dbu}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list [expr {-$bucket}] $column $height $member]
      }
      set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]

      # Keep a chain from ending on a flop that feeds only synchronizers
      if {$kind eq "port"} {
        set last [lindex $ordered end 3 0]
        if {[functional_loads [[$last findITerm QN] getNet]] == 0} {
          set ordered [linsert [lrange $ordered 0 end-2] end [lindex $ordered end] [lindex $ordered end-1]]
        }
      }

      # Each flop's scan output keeps its net, and only the loads change
      set inputs {}
      set outputs {}
      foreach member $members {
        lappend inputs [lindex $member 1]
      }
      set run_input [lindex $inputs 0]
      set outputs [concat [lrange $inputs 1 end] [list [$pin getNet]]]
      array unset output_of
      foreach member $members output $outputs {
        set output_of([[lindex $member 0] getName]) $output
      }
      set previous $run_input
      set position 0
      foreach entry $ordered {
        set inst [lindex $entry 3 0]
        if {$inst ne [lindex $members $position 0]} {
          incr moved
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous $output_of([$inst getName])
        incr position
      }
      $pin disconnect
      $pin connect $previous

      # Clock a lockup latch on the run's new last flop
      if {$kind eq "latch"} {
        set latch [$pin getInst]
        set last [lindex $ordered end 3 0]
        [$latch findITerm CLK] disconnect
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      }
      incr runs
    }
    if {$kind eq "port"} {
      break
    }
    set members {}
    set pin [scan_next [[[$pin getInst] findITerm Q] getNet]]
  }
}
puts "scan reorder: $chain chains, $runs runs, $moved flops moved"

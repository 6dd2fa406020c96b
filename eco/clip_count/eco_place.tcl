# Place the new cells beside their fan-in

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set start [read_start_cells $::env(ECO_CELLS)]

proc is_register {master} {
  return [regexp {^(DFF|SDF|DLL|DHL)} [$master getName]]
}

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    lappend new_cells $inst
  }
}
eco_note "[llength $new_cells] new cells to place"

# Pins that pull a new cell: the driver of each input net, and the loads of
# each output net. A register takes only its inputs, so that it sits beside
# its fan-in: its input path ends in the cycle of the base logic that it
# taps, while its output has a whole cycle to the next new cell (r32 placed
# the main clip flag between its compare and the counter, and missed setup
# on the wire between them). A net of more than eight loads, such as a reset
# or a valid, pulls only when a cell has nothing else (wide): the centre of
# its pins is the middle of the block, and the new input is taken from the
# nearest buffered copy of the net after legalization (r33 placed the main
# clip flags' reset gates halfway to that centre).
proc pin_point {iterm placed} {
  set name [[$iterm getInst] getName]
  if {[dict exists $placed $name]} {
    return [list [dict get $placed $name]]
  }
  return {}
}
proc fixed_points {inst placed {wide 0}} {
  set points {}
  set register [is_register [$inst getMaster]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set input [$iterm isInputSignal]
    if {$register && !$input} {
      continue
    }
    set loads [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
    if {!$wide && [llength $loads] > 8} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
        lappend points {*}[pin_point $other $placed]
      }
    }
    foreach bterm [$net getBTerms] {
      if {$input ? [$bterm getIoType] eq "INPUT" : [$bterm getIoType] eq "OUTPUT"} {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $points
}

# Place in dependency order
# Cells with a pin on a start cell go to the centre of those pins first, and
# the rest follow round by round at the centre of their placed neighbours.
# A few rounds over every new cell then settle them among themselves.
set placed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    dict set placed [$inst getName] [inst_center $inst]
  }
}
proc centre_of {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set spot [dict create]
set waiting $new_cells
while {[llength $waiting]} {
  set known [dict merge $placed $spot]
  set next {}
  set found [dict create]
  foreach inst $waiting {
    set points [fixed_points $inst $known]
    if {[llength $points]} {
      dict set found [$inst getName] [centre_of $points]
    } else {
      lappend next $inst
    }
  }
  if {![dict size $found]} {
    foreach inst $next {
      set points [fixed_points $inst $known 1]
      if {[llength $points]} {
        dict set found [$inst getName] [centre_of $points]
      }
    }
    set next [lmap inst $next {expr {[dict exists $found [$inst getName]] ? [continue] : $inst}}]
  }
  if {![dict size $found]} {
    error "[llength $next] new cells connect to no placed cell, e.g. [[lindex $next 0] getName]"
  }
  set spot [dict merge $spot $found]
  set waiting $next
}
for {set round 0} {$round < 5} {incr round} {
  set known [dict merge $placed $spot]
  foreach inst $new_cells {
    set points [fixed_points $inst $known]
    if {![llength $points]} {
      set points [fixed_points $inst $known 1]
    }
    dict set spot [$inst getName] [centre_of $points]
  }
}
set core [$block getCoreArea]
foreach inst $new_cells {
  lassign [dict get $spot [$inst getName]] x y
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalize with every start cell locked
# Each new cell keeps a free site on either side, as the timing ECO's cells
# do, so that the router finds access to its pins.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set padded [lmap inst $new_cells {sta::find_instance [$inst getName]}]
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Refuse a start cell that moved, and report how far the new cells went
set worst 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    if {[dict get $before $name] ne [$inst getLocation]} {
      error "start cell $name moved"
    }
    continue
  }
  lassign [dict get $spot $name] x y
  set worst [expr {max($worst, [distance [list $x $y] [inst_center $inst]])}]
}
set dbu [$block getDbUnitsPerMicron]

# Take each new input from the nearest buffered copy of its start net
# The copies are the outputs of the start net's non-inverting buffer tree,
# hold buffers included, so the function stays and no root driver takes a
# far load.
proc buffered_copies {net} {
  set copies [list $net]
  set work [list $net]
  while {[llength $work]} {
    set current [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend copies $output
          lappend work $output
        }
      }
    }
  }
  return $copies
}
proc source_point {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    return [inst_center [$driver getInst]]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set moved_inputs 0
foreach inst $new_cells {
  set here [inst_center $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" && ![llength [$net getBTerms]]} {
      continue
    }
    if {$driver ne "NULL" && ![dict exists $start [[$driver getInst] getName]]} {
      continue
    }
    set best $net
    set best_gap [distance $here [source_point $net]]
    foreach copy [buffered_copies $net] {
      set gap [distance $here [source_point $copy]]
      if {$gap < $best_gap} {
        set best $copy
        set best_gap $gap
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_inputs
    }
  }
}
eco_note "$moved_inputs new inputs moved to a nearer buffered copy of their net"
eco_note [format "placed %d new cells, the farthest %.1f um from its aim" [llength $new_cells] [expr {double($worst) / $dbu}]]
write_db $::env(ECO_OUTPUT)
eco_note "wrote [file tail $::env(ECO_OUTPUT)]"

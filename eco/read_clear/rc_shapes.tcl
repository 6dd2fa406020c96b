# Routing shapes of a database, for the clock fence and the coupling check
#
# Writes RC_SHAPES, one record a line, coordinates in database units:
#   dbu UNITS                                    database units a micron
#   layer NAME DIRECTION WIDTH SPACING PITCH   a routing layer, M2 to M7
#   tracks NAME COORD...                         its preferred-direction tracks
#   net INDEX NAME KIND                          KIND: clock, touched, touched_clock or signal
#   trunk INDEX                                  that net is a clock trunk net (clock_trunk_rule)
#   s INDEX LAYER XL YL XH YH                    a shape of that net's wire
#   k LAYER XL YL XH YH                          any other shape: special wires,
#                                                pins and obstructions of cells
#                                                and ports, block obstructions
#   p INDEX XL YL XH YH                          a pin of a touched net
# A net is touched where its pins differ from ECO_INVENTORY, the start's
# list: the route step destroys those nets' wires and routes them again
# (flow/eco_route.tcl). Without ECO_INVENTORY no net is touched.
# A clock net is any net on the way from a port to a clock pin (clock_back).

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layers {M2 M3 M4 M5 M6 M7}
set out [open $::env(RC_SHAPES) w]
puts $out [list dbu [$block getDbUnitsPerMicron]]

foreach name $layers {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no track grid on $name"
  }
  set direction [$layer getDirection]
  set tracks [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  if {[llength $tracks] < 2} {
    error "no tracks on $name"
  }
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  puts $out [list layer $name $direction [$layer getWidth] [$layer getSpacing] $pitch]
  puts $out [list tracks $name {*}$tracks]
}

# Routing-layer boxes of a via at a point
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# The pins pinned by the start's list
set routed_pins [dict create]
if {[info exists ::env(ECO_INVENTORY)] && $::env(ECO_INVENTORY) ne ""} {
  set inventory [open $::env(ECO_INVENTORY)]
  while {[gets $inventory line] >= 0} {
    if {[lindex $line 0] eq "net"} {
      dict set routed_pins [lindex $line 1] [lindex $line 2]
    }
  }
  close $inventory
  if {![dict size $routed_pins]} {
    error "no net in $::env(ECO_INVENTORY)"
  }
}

# Clock nets: walk back from every clock pin through the tree's cells
# A clock gate passes its CLK input; any other cell that is not a register
# passes all its inputs, as the clock multiplexers' AO21 cells do in the test
# modes. A walk stops at a register, a port or a tie cell.
proc clock_back {net_var net} {
  upvar $net_var nets
  set front [list $net]
  while {[llength $front]} {
    set front [lassign $front net]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    if {$driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && (![string match ICG* [$master getName]] || [[$input getMTerm] getName] eq "CLK")} {
        lappend front [$input getNet]
      }
    }
  }
}

set clock [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm isInputSignal] && ([$mterm getSigType] eq "CLOCK" || [$mterm getName] in {rclk wclk})} {
      clock_back clock [$iterm getNet]
    }
  }
}

# Registers on port paths and the clock nets on their way, to RC_PORTS
# The registers are found as the root-gate ECO's port skew step finds them
# (eco/root_gate/port_skew.tcl): data inputs reach registers' D pins forward
# through combinational cells, and outputs are reached backward from
# registers. RC_PORTS has one line a register, "register NAME", and one a
# clock net, "port_clock NET".
if {[info exists ::env(RC_PORTS)] && $::env(RC_PORTS) ne ""} {
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    array unset seen
    while {[llength $queue]} {
      set queue [lassign $queue net]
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
            dict set registers [$inst getName] 1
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
  if {![dict size $registers]} {
    error "no register on a port path"
  }
  set port_clock [dict create]
  set ports [open $::env(RC_PORTS) w]
  foreach name [dict keys $registers] {
    puts $ports [list register $name]
    set iterm [[$block findInst $name] findITerm CLK]
    if {$iterm eq "NULL"} {
      error "$name has no CLK pin"
    }
    clock_back port_clock [$iterm getNet]
  }
  foreach name [dict keys $port_clock] {
    puts $ports [list port_clock $name]
  }
  close $ports
  eco_note "[dict size $registers] port registers, [dict size $port_clock] clock nets on their way"
}

# Nets and their wires
set index 0
set counts [dict create clock 0 touched 0 touched_clock 0 signal 0]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set touched 0
  if {[dict size $routed_pins]} {
    set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    set touched [expr {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne $pins}]
  }
  set kind [expr {$touched ? ([dict exists $clock $name] ? "touched_clock" : "touched") : ([dict exists $clock $name] ? "clock" : "signal")}]
  dict incr counts $kind
  incr index
  puts $out [list net $index $name $kind]
  set ndr [$net getNonDefaultRule]
  if {$ndr ne "NULL" && [$ndr getName] eq "clock_trunk_rule"} {
    puts $out [list trunk $index]
  }
  if {[$net getWire] ne "NULL"} {
    foreach shape [wire_shapes $net] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind_ via x y
        foreach box [via_boxes $via $x $y] {
          if {[lindex $box 0] in $layers} {
            puts $out [list s $index {*}$box]
          }
        }
      } else {
        lassign $shape kind_ layer xl yl xh yh
        if {[$layer getName] in $layers} {
          puts $out [list s $index [$layer getName] $xl $yl $xh $yh]
        }
      }
    }
  }
  if {$touched} {
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      puts $out [list p $index [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Special wires
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          if {[$layer getName] in $layers} {
            puts $out [list k [$layer getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        }
      } elseif {[[$sbox getTechLayer] getName] in $layers} {
        puts $out [list k [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}

# Pins and obstructions of cells above M1, by master
set upper [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set boxes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in $layers} {
            lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $layers} {
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $boxes]} {
      dict set upper [$master getName] $boxes
    }
  }
}
# A master's point in the cell's orientation, before the cell's offset
proc orient_point {orient x y} {
  switch $orient {
    R0 {return [list $x $y]}
    R90 {return [list [expr {-$y}] $x]}
    R180 {return [list [expr {-$x}] [expr {-$y}]]}
    R270 {return [list $y [expr {-$x}]]}
    MY {return [list [expr {-$x}] $y]}
    MX {return [list $x [expr {-$y}]]}
    MXR90 {return [list $y $x]}
    MYR90 {return [list [expr {-$y}] [expr {-$x}]]}
  }
  error "unknown orientation $orient"
}

proc orient_box {orient xl yl xh yh} {
  lassign [orient_point $orient $xl $yl] ax ay
  lassign [orient_point $orient $xh $yh] bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

# The cell's box is its master's box so oriented and moved
set cell_boxes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $upper $name]} {
    continue
  }
  set orient [$inst getOrient]
  lassign [orient_box $orient 0 0 [$master getWidth] [$master getHeight]] mxl myl
  set bbox [$inst getBBox]
  set dx [expr {[$bbox xMin] - $mxl}]
  set dy [expr {[$bbox yMin] - $myl}]
  foreach box [dict get $upper $name] {
    lassign $box layer xl yl xh yh
    lassign [orient_box $orient $xl $yl $xh $yh] xl yl xh yh
    puts $out [list k $layer [expr {$xl + $dx}] [expr {$yl + $dy}] [expr {$xh + $dx}] [expr {$yh + $dy}]]
    incr cell_boxes
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $layers} {
        puts $out [list k [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set obstructions 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in $layers} {
    puts $out [list k [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr obstructions
  }
}
close $out
eco_note "wrote [file tail $::env(RC_SHAPES)]: $index nets ([join [lmap {kind count} $counts {string cat $count " " $kind}] {, }]), $cell_boxes cell boxes above M1, $obstructions obstructions"

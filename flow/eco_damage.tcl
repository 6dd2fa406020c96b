# Routing checks on a damaged copy

# ECO_DAMAGE=net removes the wires of one signal net from the ECO's result,
# which the routing check must refuse. ECO_DAMAGE=trunk removes the trunk's
# wire after its signature is taken, which the held-wire check must refuse.
# ECO_DAMAGE=clearance draws a wire 0.064 um beside the trunk, as r20's via
# pad stood, which the trunk clearance check must refuse.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
if {$::env(ECO_DAMAGE) eq "clearance"} {
  set trunk [trunk_shapes [list [$block findNet clock_trunk]]]
  set close [nets_too_close $block $trunk]
  if {[llength $close]} {
    error "the undamaged result already has nets too close to the trunk"
  }
  foreach shape $trunk {
    lassign $shape layer xl yl xh yh
    if {$xh - $xl > 10 * ($yh - $yl)} {
      break
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set y [expr {$yh + round(0.064 * $dbu) + [$layer getWidth] / 2}]
  set net [odb::dbNet_create $block eco_damage_clearance]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint $xl $y
  $encoder addPoint [expr {$xl + $dbu}] $y
  $encoder end
  eco_note "drawing a [$layer getName] wire at y $y, 0.064 um beside the trunk's edge at $yh"
  set close [nets_too_close $block $trunk]
  if {[llength $close]} {
    error "[llength $close] nets routed within the LEF's spacing of the trunk: [lmap net $close {$net getName}]"
  }
} elseif {$::env(ECO_DAMAGE) eq "trunk"} {
  set trunk [$block findNet clock_trunk]
  set signature [wire_signature $trunk]
  eco_note "removing the wire of clock_trunk, [llength $signature] shapes"
  odb::dbWire_destroy [$trunk getWire]
  eco_check_held [list $trunk] [list $signature]
} else {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      eco_note "removing the wires of [$net getName]"
      odb::dbWire_destroy [$net getWire]
      break
    }
  }
  eco_check_routing ""
}

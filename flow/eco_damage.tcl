# Routing checks on a damaged copy

# ECO_DAMAGE=net removes the wires of one signal net from the ECO's result,
# which the routing check must refuse. ECO_DAMAGE=trunk removes the trunk's
# wire after its signature is taken, which the held-wire check must refuse.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
if {$::env(ECO_DAMAGE) eq "trunk"} {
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

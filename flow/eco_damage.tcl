# Routing check on a damaged copy

# Remove the wires of one signal net from the ECO's result, which the routing
# check must refuse.
read_db $::env(ECO_INPUT)
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    eco_note "removing the wires of [$net getName]"
    odb::dbWire_destroy [$net getWire]
    break
  }
}
eco_check_routing ""

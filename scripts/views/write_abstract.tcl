# Abstract and netlist

# Environment:
#   VIEWS_ODB      routed database
#   VIEWS_LEF      abstract to write
#   VIEWS_NETLIST  netlist to write
source [file join [file dirname [info script]] session.tcl]
views_require {VIEWS_ODB VIEWS_LEF VIEWS_NETLIST}
read_db $::env(VIEWS_ODB)

# Write the abstract
# Obstructions cover every layer the block uses, so the chip router keeps off
# the block except at its pins.
puts "views: writing the abstract"
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# Write the netlist
source [file join [file dirname [info script]] .. netlist.tcl]
write_logic_netlist $::env(VIEWS_NETLIST)
puts "views: wrote $::env(VIEWS_LEF) and $::env(VIEWS_NETLIST)"

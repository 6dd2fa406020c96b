# Netlist for scan shift

source [file join [file dirname [info script]] netlist.tcl]
read_db $::env(SCAN_ODB)
write_logic_netlist $::env(SCAN_NETLIST)

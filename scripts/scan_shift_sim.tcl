# Placed netlist for scan shift

read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
puts "wrote $::env(SCAN_NETLIST)"

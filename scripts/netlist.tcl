# Netlist without physical-only cells

# Leave out cells with supply pins only (taps, fillers, decaps), which have no
# logic model, and rename nets that share a name with an instance, which
# Verilog refuses. The database is not written back.
proc write_logic_netlist {path} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }

  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      puts "renamed net [$net getName] apart from its instance"
      $net rename [$net getName]_net
    }
  }
  write_verilog -remove_cells $physical $path
  puts "wrote $path without [llength $physical] physical-only cell types"
}

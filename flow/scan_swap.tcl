# Scan flop swap

# scan_replace fails on this kit, so each DFFHQN or DFFLQN is rebuilt as the
# SDFH or SDFL of the same drive and threshold. SE goes to scan_en. SI takes
# the flop's own D until the chains are stitched, so no tie net with thousands
# of loads is built and the flop keeps its function in both modes.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

set swapped 0
set flops [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive threshold]} {
    continue
  }
  set scan_name "SDF${edge}x${drive}_ASAP7_75t_${threshold}"
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "no scan flop $scan_name for $master_name"
  }

  # Record the connections
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  # Rebuild the flop under its own name
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets D]
  dict incr flops $scan_name
  incr swapped
}

# Check the clock gates' test pins
set gates 0
set mended 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_pin [$inst findITerm SE]
  if {[$test_pin getNet] ne $scan_enable} {
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr mended
  }
}

# Count what is left without scan
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
    incr plain
  }
}

puts "scan flops: swapped $swapped ([dict keys $flops])"
puts "clock gates: $gates, test pins moved to scan_en: $mended"
puts "sequential cells left without scan: $plain"
puts "scan chains: not stitched yet, SI follows D"

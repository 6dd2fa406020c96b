# Scan chain stitching

# Chains are cut from the placed flops in horizontal strips, bottom to top,
# and each strip is walked west to east in columns of alternating direction.
# The first chains take one flop more, so chain i holds floor(N/16) flops plus
# one while i is below N mod 16. The shift simulation expects exactly this.
set chain_count 16
set column_width 4.32
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc root_clock_net {net} {
  # Walk up through clock gates and buffers to the root mux output
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    set master_name [$master getName]
    if {[string match ICG* $master_name]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master_name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return $net
    }
  }
}

proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  return $net
}

proc new_cell {db block master_name name} {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  return [odb::dbInst_create $block $master $name]
}

# Collect the scan flops
set flops {}
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan flop [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set root [[root_clock_net [[$inst findITerm CLK] getNet]] getName]
  dict incr domains $root
  lappend flops [list $inst $x $y $root]
}
set total [llength $flops]
if {$total < $chain_count} {
  error "only $total scan flops"
}
set base_length [expr {$total / $chain_count}]
set long_chains [expr {$total % $chain_count}]
puts "scan flops: $total, clock roots: $domains"

# Cut strips bottom to top
set by_height [lsort -integer -index 2 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base_length + ($chain < $long_chains ? 1 : 0)}]
  lappend chains [lrange $by_height $start [expr {$start + $length - 1}]]
  incr start $length
}

# Order each strip by clock root, then by serpentine columns
# The roots are taken west first, so the clk_frm flops beside the west edge
# lead their chain and a single lockup latch follows them.
set column_dbu [expr {int($column_width * $dbu)}]
set ordered_chains {}
foreach members $chains {
  set groups [dict create]
  foreach flop $members {
    dict lappend groups [lindex $flop 3] $flop
  }
  set group_order {}
  dict for {root group} $groups {
    set sum 0
    foreach flop $group {
      incr sum [lindex $flop 1]
    }
    lappend group_order [list $root [expr {$sum / [llength $group]}]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 $group_order] {
    set keyed {}
    foreach flop [dict get $groups [lindex $entry 0]] {
      set column [expr {[lindex $flop 1] / $column_dbu}]
      set height [lindex $flop 2]
      if {$column % 2} {
        set height [expr {-$height}]
      }
      lappend keyed [list $column $height $flop]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $item 2]
    }
  }
  lappend ordered_chains $ordered
}

# Stitch the chains
# SDFHx1 has only QN, so every link inverts. A lockup latch (transparent low,
# on the launching clock) sits at each change of clock root, because the two
# trees are balanced apart and shift would otherwise race on hold.
set latches 0
set chain 0
set lengths {}
foreach ordered $ordered_chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan_in or scan_out port for chain $chain"
  }

  # Feed the head from scan_in
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [new_net $block "scan_in\[$chain\]"]
    $scan_in connect $previous_net
  }
  set previous_root ""
  set previous_inst NULL
  set chain_latches 0
  foreach flop $ordered {
    lassign $flop inst x y root

    # Insert a lockup latch at a clock change
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [new_cell $db $block DLLx1_ASAP7_75t_L "scan_lockup_${chain}_$chain_latches"]
      set latch_net [new_net $block "scan_lockup_${chain}_${chain_latches}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      set previous_box [$previous_inst getBBox]
      place_at $latch [expr {([$previous_box xMin] + $x) / 2}] [expr {([$previous_box yMin] + $y) / 2}]
      set previous_net $latch_net
      incr chain_latches
    }

    # Link the flop
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [new_net $block "scan_link_[$inst getId]"]
      $output connect $previous_net
    }
    set previous_root $root
    set previous_inst $inst
  }

  # Refuse a tail that feeds only synchronizers
  set functional 0
  foreach iterm [$previous_net getITerms] {
    set load_master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || [$iterm isInputSignal] == 0} {
      continue
    }
    if {[$load_master isSequential] && ![string match SDF* [$load_master getName]]} {
      continue
    }
    incr functional
  }
  if {!$functional} {
    error "chain $chain ends on [$previous_inst getName], which feeds only synchronizers"
  }

  # Drive scan_out from the tail
  # The RTL ties scan_out low, so the tie cell and its net are removed first.
  set tied_net [$scan_out getNet]
  $scan_out disconnect
  if {$tied_net ne "NULL" && [llength [$tied_net getBTerms]] == 0} {
    foreach iterm [$tied_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tied_net getITerms]] == 0} {
      odb::dbNet_destroy $tied_net
    }
  }
  set port_net [new_net $block "scan_out\[$chain\]"]
  $scan_out connect $port_net
  set buffer [new_cell $db $block BUFx2_ASAP7_75t_L "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $port_net
  set tail_box [$previous_inst getBBox]
  place_at $buffer [$tail_box xMin] [$tail_box yMin]

  lappend lengths [llength $ordered]
  incr latches $chain_latches
  puts [format "chain %2d: %d flops, %d lockup latches, head %s, tail %s" $chain [llength $ordered] $chain_latches \
    [[lindex $ordered 0 0] getName] [$previous_inst getName]]
  incr chain
}

# Check the balance
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
  error "chains differ by [expr {$longest - $shortest}] flops"
}
puts "scan chains: $chain_count, $shortest to $longest flops, $latches lockup latches"

# Buffer scan_en by chain
# scan_en is held by case analysis in the flow, so repair_design never sees
# its 5,800 loads. Each run of 24 flops along a chain gets a leaf buffer, each
# chain a buffer for its leaves, and each four neighbouring chains a branch
# buffer. The clock gates' test pins join the nearest branch.
set leaf_size 24
set branch_size 4
set scan_enable [[$block findBTerm scan_en] getNet]
set trunk [new_net $block scan_enable_trunk]
set root_buffer [new_cell $db $block BUFx12_ASAP7_75t_L scan_enable_root]
[$root_buffer findITerm A] connect $scan_enable
[$root_buffer findITerm Y] connect $trunk
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
place_at $root_buffer [expr {[$pin_box xMax] + 2 * $dbu}] [$pin_box yMin]

set branches {}
for {set branch 0} {$branch < $chain_count / $branch_size} {incr branch} {
  set branch_net [new_net $block "scan_enable_branch_$branch"]
  set branch_buffer [new_cell $db $block BUFx12_ASAP7_75t_L "scan_enable_branch_buffer_$branch"]
  [$branch_buffer findITerm A] connect $trunk
  [$branch_buffer findITerm Y] connect $branch_net
  lappend branches [list $branch_buffer $branch_net 0 0]
}

set chain 0
set leaves 0
foreach ordered $ordered_chains {
  set branch [expr {$chain / $branch_size}]
  set chain_net [new_net $block "scan_enable_chain_$chain"]
  set chain_buffer [new_cell $db $block BUFx8_ASAP7_75t_L "scan_enable_chain_buffer_$chain"]
  [$chain_buffer findITerm A] connect [lindex $branches $branch 1]
  [$chain_buffer findITerm Y] connect $chain_net
  set chain_x 0
  set chain_y 0
  set leaf 0
  for {set first 0} {$first < [llength $ordered]} {incr first $leaf_size} {
    set run [lrange $ordered $first [expr {$first + $leaf_size - 1}]]
    set leaf_net [new_net $block "scan_enable_leaf_${chain}_$leaf"]
    set leaf_buffer [new_cell $db $block BUFx4_ASAP7_75t_L "scan_enable_leaf_buffer_${chain}_$leaf"]
    [$leaf_buffer findITerm A] connect $chain_net
    [$leaf_buffer findITerm Y] connect $leaf_net
    set run_x 0
    set run_y 0
    foreach flop $run {
      set enable [[lindex $flop 0] findITerm SE]
      $enable disconnect
      $enable connect $leaf_net
      incr run_x [lindex $flop 1]
      incr run_y [lindex $flop 2]
    }
    set run_x [expr {$run_x / [llength $run]}]
    set run_y [expr {$run_y / [llength $run]}]
    place_at $leaf_buffer $run_x $run_y
    incr chain_x $run_x
    incr chain_y $run_y
    incr leaf
  }
  set chain_x [expr {$chain_x / $leaf}]
  set chain_y [expr {$chain_y / $leaf}]
  place_at $chain_buffer $chain_x $chain_y
  lset branches $branch 2 [expr {[lindex $branches $branch 2] + $chain_x / $branch_size}]
  lset branches $branch 3 [expr {[lindex $branches $branch 3] + $chain_y / $branch_size}]
  incr leaves $leaf
  incr chain
}
foreach entry $branches {
  lassign $entry branch_buffer branch_net branch_x branch_y
  place_at $branch_buffer $branch_x $branch_y
}

# Move the clock gates' test pins to the nearest branch
set gates 0
set others 0
foreach iterm [$scan_enable getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $root_buffer} {
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  } else {
    incr others
  }
  set box [$inst getBBox]
  set nearest ""
  set nearest_distance 0
  foreach entry $branches {
    set distance [expr {abs([$box xMin] - [lindex $entry 2]) + abs([$box yMin] - [lindex $entry 3])}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [lindex $entry 1]
      set nearest_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect $nearest
}
puts "scan_en tree: root buffer, [llength $branches] branch buffers, $chain_count chain buffers, $leaves leaf buffers"
puts "scan_en tree: $gates clock gates and $others other pins on the branches"

# Spare cells of the three-pass derivative, placed after the chains so that
# they stay outside them; the script does nothing unless PBS_SPARES is 1
source $::env(PBS_ROOT)/flow/spares.tcl

# Join the new cells to the supplies
global_connect

# Clock trunk and quadrant taps

set block [ord::get_db_block]
set db_tech [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Place a cell at a point in microns, snapped to the row grid
proc clock_place {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set origin_y [lindex [$row getOrigin] 1]
  set x [expr {int(round($x * $dbu / [$site getWidth])) * [$site getWidth]}]
  set y [expr {$origin_y + int(round(($y * $dbu - $origin_y) / [$site getHeight])) * [$site getHeight]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc clock_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_buffer {name master net_in net_out} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc is_macro {inst} {
  return [string match fakeregfile* [[$inst getMaster] getName]]
}

# Find the roots
set root_gate [$block findInst u_clocks.u_root_gate.u_icg]
set free_net [[$root_gate findITerm CLK] getNet]
set gated_net [[$root_gate findITerm GCLK] getNet]
set dfe_mux [[$free_net getFirstOutput] getInst]
set frm_port [$block findBTerm clk_frm]
set frm_mux {}
foreach iterm [[$frm_port getNet] getITerms] {
  set frm_mux [$iterm getInst]
}
set frm_net [[$frm_mux findITerm Y] getNet]
set ::clock_frm_net [$frm_net getName]
set dfe_port [$block findBTerm clk_dfe]
set dfe_pin_y [expr {([[$dfe_port getBBox] yMin] + [[$dfe_port getBBox] yMax]) / 2.0 / $dbu}]
set frm_pin_y [expr {([[$frm_port getBBox] yMin] + [[$frm_port getBBox] yMax]) / 2.0 / $dbu}]
set west [expr {[$core xMin] / double($dbu)}]

# Put the root muxes and gate beside the clock pins
# Synthesis maps each mux to a small RVT cell, and the root takes a stronger
# LVT one.
foreach mux [list $dfe_mux $frm_mux] {
  if {[[$mux getMaster] getName] eq "AO21x1_ASAP7_75t_R"} {
    $mux swapMaster [[ord::get_db] findMaster AO21x2_ASAP7_75t_L]
  }
}
clock_place $dfe_mux [expr {$west + 1.0}] $dfe_pin_y
clock_place $root_gate [expr {$west + 2.5}] $dfe_pin_y
clock_place $frm_mux [expr {$west + 1.0}] $frm_pin_y

# Sort the gated sinks into quadrants
# Macro clock pins leave the tree builder and are joined after it by the skew
# schedule, because it would give them a tree of their own that runs early.
set ::clock_macro_pins {}
set pass_gates {}
array set quadrant_sinks {nw {} ne {} sw {} se {}}
array set quadrant_sum {}
foreach name {nw ne sw se} {
  set quadrant_sum($name) {0 0 0}
}
foreach iterm [$gated_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[is_macro $inst]} {
    lappend ::clock_macro_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend pass_gates $iterm
    continue
  }
  lassign [clock_centre $inst] x y
  set name [expr {$y >= $mid_y ? "n" : "s"}][expr {$x >= $mid_x ? "e" : "w"}]
  lappend quadrant_sinks($name) $iterm
  lassign $quadrant_sum($name) count sum_x sum_y
  set quadrant_sum($name) [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}

# Pass clock gates lose their macro pins too
set gated_nets {}
foreach iterm $pass_gates {
  set gclk [[[$iterm getInst] findITerm GCLK] getNet]
  lappend gated_nets [$gclk getName]
  foreach sink [$gclk getITerms] {
    if {![$sink isOutputSignal] && [is_macro [$sink getInst]]} {
      lappend ::clock_macro_pins [list [[$sink getInst] getName] [[$sink getMTerm] getName]]
      $sink disconnect
    }
  }
}

# Build the trunk
# The gate drives one strong buffer beside it, which drives the trunk along the
# centre line to the four taps. Each tap sits at the centroid of its quadrant's
# registers. The taps nearer the root are later balanced with delay cells.
set trunk_net [clock_net clock_trunk]
set trunk_nets [list [$gated_net getName] clock_trunk]
$gated_net setSigType CLOCK
set trunk_drive [clock_buffer clock_trunk_drive BUFx24_ASAP7_75t_L $gated_net $trunk_net]
clock_place $trunk_drive [expr {$west + 5.0}] $dfe_pin_y

set ::clock_tap_nets {}
foreach name {nw ne sw se} {
  lassign $quadrant_sum($name) count sum_x sum_y
  set x [expr {$sum_x / double($count) / $dbu}]
  set y [expr {$sum_y / double($count) / $dbu}]
  set net [clock_net clock_tap_${name}_net]
  lappend ::clock_tap_nets clock_tap_${name}_net
  set tap [clock_buffer clock_tap_$name BUFx24_ASAP7_75t_L $trunk_net $net]
  clock_place $tap $x $y
  foreach iterm $quadrant_sinks($name) {
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "clock tap %s at (%.1f, %.1f) drives %d registers" $name $x $y $count]
}

# Drive the east taps from a trunk of their own
# On a wide die the east taps sit at the far end of the one trunk, behind its
# wire and every other load on it. A second strong buffer beside the root gate
# gives them a net of their own (PBS_TRUNK_EAST, the three-pass derivative).
if {[info exists ::env(PBS_TRUNK_EAST)] && $::env(PBS_TRUNK_EAST)} {
  set east_net [clock_net clock_trunk_east]
  set east_drive [clock_buffer clock_trunk_east_drive BUFx24_ASAP7_75t_L $gated_net $east_net]
  clock_place $east_drive [expr {$west + 5.0}] [expr {$dfe_pin_y - 1.5}]
  foreach name {ne se} {
    set input [[$block findInst clock_tap_$name] findITerm A]
    $input disconnect
    $input connect $east_net
  }
  lappend trunk_nets clock_trunk_east
  puts "clock trunk: the east taps hang on clock_trunk_east"
}

# Feed the clock gates from the trunk
# A gate's own tree is shallower than a quadrant's, and the pass gates also
# feed the early read clocks of the skew schedule, so their delay is added
# after them.
foreach iterm $pass_gates {
  $iterm disconnect
  $iterm connect $trunk_net
}

# Use the SLVT version of each gate on the trunk
# A pass gate's output is the earliest point of its pass's branch, and the
# skew schedule feeds the early read clocks from it. The balance delay after
# the gate keeps the pass's registers at the common mean, so a faster gate
# moves only the read clocks earlier, by 8 to 10 ps at SS on r15's database.
# The response queue's gate gains nothing from it, but with that gate at LVT
# the global router took the trunk down to M3 to M5 (r17, r18), so it is
# swapped with the others, as in r16, whose trunk stayed on M6 and M7.
# A build may give the passes' gates a stronger master (PBS_PASS_GATE), where
# their branches are too long for the read clocks to land early enough.
foreach iterm $pass_gates {
  set gate [$iterm getInst]
  regsub {_(R|L)$} [[$gate getMaster] getName] {_SL} fast
  if {[info exists ::env(PBS_PASS_GATE)] && [string match u_path* [$gate getName]]} {
    set fast $::env(PBS_PASS_GATE)
  }
  $gate swapMaster [[ord::get_db] findMaster $fast]
  puts "clock trunk: gate [$gate getName] is $fast"
}

# Split the register bank from the root gate
# The root gate stays alone on the mux output, so that the bank's tree adds no
# insertion to the datapath. The bank's clock gates hang on one buffer, and its
# free registers on a second one below it, so both land at a similar depth.
set config_top_net [clock_net clock_config_top]
set config_net [clock_net clock_config]
set config_drive [clock_buffer clock_config_drive BUFx12f_ASAP7_75t_L $free_net $config_top_net]
set config_free [clock_buffer clock_config_free BUFx8_ASAP7_75t_L $config_top_net $config_net]
clock_place $config_drive [expr {$west + 2.5}] [expr {$dfe_pin_y + 1.5}]
clock_place $config_free [expr {$west + 4.0}] [expr {$dfe_pin_y + 1.5}]
set config_gated {}
foreach iterm [$free_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || $inst eq $root_gate || $inst eq $config_drive} {
    continue
  }
  $iterm disconnect
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect $config_top_net
    lappend config_gated [[[$inst findITerm GCLK] getNet] getName]
  } else {
    $iterm connect $config_net
  }
}

# Wide wires and wide spacing on the trunk
# The deck forbids an even multiple of the minimum width on M6 and M7 (M6.W.3,
# M7.W.3), so the trunk is three times as wide there, at the spacing that the
# LEF's spacing table asks beside that width, 0.072 um. The rule covers every
# routing layer, because parasitic estimation needs it on the layers of the
# pin stacks too.
set ndr [odb::dbTechNonDefaultRule_create $block clock_trunk_rule]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set upper [expr {[$layer getName] in {M6 M7}}]
  set width [expr {($upper ? 3 : 1) * [$layer getWidth]}]
  set rule [odb::dbTechLayerRule_create $ndr $layer]
  $rule setWidth $width
  $rule setSpacing [$layer getSpacing $width 0]
}
foreach name $trunk_nets {
  [$block findNet $name] setNonDefaultRule $ndr
}
set ::clock_trunk_nets $trunk_nets

global_connect

# Estimate clock wires on M6
# The platform's clock estimate is for the lowest layers, and the trunk and the
# upper tree are routed on M6 and M7.
set_wire_rc -clock -layer M6

# Build the trees below the taps, the clock gates and the register bank
set ::env(CTS_ARGS) [list -sink_clustering_enable -apply_ndr none \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -clk_nets [join [concat $::clock_tap_nets $gated_nets clock_config $config_gated [$frm_net getName]] " "]]
puts "clock trunk: [llength $::clock_macro_pins] macro clock pins held for the skew schedule"

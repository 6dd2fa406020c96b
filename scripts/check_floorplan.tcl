# Floorplan and scan check
#
# Usage: make check-floorplan (PLACED_ODB=...)
#        make check-floorplan-bad rotates one macro and moves one pin in a copy,
#        and passes only if this check refuses that copy.

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Load the database
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "checking [file tail $::env(CHECK_ODB)]"

# Check the outline against the settings
puts "step: outline"
set die_setting [lmap value $::env(DIE_AREA) {expr {round($value * $dbu)}}]
set core_setting [lmap value $::env(CORE_AREA) {expr {round($value * $dbu)}}]
if {$die_setting ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
  fail "die differs from DIE_AREA $::env(DIE_AREA)"
}
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach actual $core_box wanted $core_setting {
  if {abs($actual - $wanted) > 0.3 * $dbu} {
    fail "core [lmap value $core_box {microns $value}] differs from CORE_AREA $::env(CORE_AREA)"
    break
  }
}
set ratio [expr {double([$die dx]) / [$die dy]}]
puts [format "die %.2f x %.2f um, aspect %.2f" [microns [$die dx]] [microns [$die dy]] $ratio]
if {$ratio < 1.5 || $ratio > 1.7} {
  fail "aspect ratio [format %.2f $ratio] is not about 1.6"
}

# Check utilization
# Cells and macros over the core, taps and fill left out. Synthesis gave 52%,
# and the scan flops and placement repair may add up to about six points.
puts "step: utilization"
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {$utilization < 50.0 || $utilization > 58.0} {
  fail [format "utilization %.1f%% is not near 52%%" $utilization]
}

# Order one path's macros by data flow
proc flow_rank {name} {
  set numbers [regexp -all -inline {\d+} [regsub {^u_path\d+} $name ""]]
  set index [expr {[llength $numbers] ? [lindex $numbers 0] : 0}]
  if {[string match *u_lookahead* $name]} {
    return [expr {1000 + $index}]
  }
  if {[string match *u_window_ram* $name]} {
    return [expr {2 * $index + 1}]
  }
  return [expr {2 * $index}]
}

# Check the macro rows
# Each path's macros stand in one row at its outer core edge, west to east in
# data-flow order, as pairs of MY and R0 around a 12 to 15 um channel.
puts "step: macros"
set macro_count [llength $macros]
if {$macro_count < 16 || $macro_count > 24 || $macro_count % 4} {
  fail "$macro_count macros do not make two rows of pairs for 2 to 4 passes"
}
set halo_dbu [expr {round($::env(MACRO_HALO) * $dbu)}]
set edge_tolerance [expr {round(0.05 * $dbu)}]
foreach path {0 1} {
  set row {}
  foreach inst $macros {
    if {[string match "u_path$path*" [$inst getName]]} {
      lappend row [list [flow_rank [$inst getName]] $inst]
    }
  }
  set row [lsort -integer -index 0 $row]
  set previous_x -1
  set index 0
  foreach entry $row {
    set inst [lindex $entry 1]
    set name [$inst getName]
    set box [$inst getBBox]
    set wanted [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $wanted} {
      fail "macro $name is [$inst getOrient], not $wanted"
    }
    if {$path == 0 && [$core yMax] - [$box yMax] > $edge_tolerance} {
      fail "macro $name is not flush with the north core edge"
    }
    if {$path == 1 && [$box yMin] - [$core yMin] > $edge_tolerance} {
      fail "macro $name is not flush with the south core edge"
    }
    if {[$box xMin] <= $previous_x} {
      fail "macro $name is out of data-flow order"
    }
    if {$index % 2} {
      set channel [microns [expr {[$box xMin] - $previous_right}]]
      if {$channel < 12.0 || $channel > 15.0} {
        fail [format "channel west of %s is %.2f um wide" $name $channel]
      }
    }
    set previous_x [$box xMin]
    set previous_right [$box xMax]
    incr index
  }
  puts "path $path: [llength $row] macros in order"
}

# Check the keep-outs
puts "step: keep-outs"
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
set mouths 0
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "macro [$inst getName] has no halo"
    continue
  }
  foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
    if {$side != $halo_dbu} {
      fail "macro [$inst getName] has a halo of [microns $side] um, not $::env(MACRO_HALO)"
      break
    }
  }
  if {[$inst getOrient] ne "MY"} {
    continue
  }
  set box [$inst getBBox]
  set found 0
  foreach area $soft {
    if {[$area xMin] >= [$box xMax] && [$area xMin] - [$box xMax] <= 2 * $halo_dbu && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
      set found 1
    }
  }
  if {$found} {
    incr mouths
  } else {
    fail "channel east of [$inst getName] has no soft blockage at its mouth"
  }
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_dbu && [$row_box xMax] > [$box xMin] - $halo_dbu && [$row_box yMin] < [$box yMax] + $halo_dbu && [$row_box yMax] > [$box yMin] - $halo_dbu} {
      fail "row [$row getName] enters the halo of [$inst getName]"
    }
  }
}
puts "halos on [llength $macros] macros, channel mouths blocked: $mouths"

# Check the pins
# Inputs and clk_frm on the west edge, path 0 north and path 1 south, clocks,
# resets and strobes at the centre. Drives on the east edge in path order,
# scan outputs at its south end. Buses run most significant bit first.
puts "step: pins"
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set centre_band [expr {[$die dy] / 10}]
set max_layer [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set pins [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set level [[$box getTechLayer] getRoutingLevel]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
  if {$signal && $level > $max_layer} {
    fail "signal pin $name is on [[$box getTechLayer] getName]"
  }
  if {!$signal} {
    if {[[$box getTechLayer] getName] ne "M9"} {
      fail "supply pin $name is on [[$box getTechLayer] getName], not M9"
    }
    continue
  }
  if {$x <= [$die xMin] + $dbu} {
    set side west
  } elseif {$x >= [$die xMax] - $dbu} {
    set side east
  } else {
    set side other
  }
  dict set pins $name [list $side $y [$bterm getIoType]]
}

proc pins_matching {pattern} {
  global pins
  return [dict filter $pins key $pattern]
}

proc expect_side {pattern side} {
  dict for {name place} [pins_matching $pattern] {
    if {[lindex $place 0] ne $side} {
      fail "pin $name is on the [lindex $place 0] edge, not $side"
    }
  }
}

proc expect_half {pattern half} {
  global middle centre_band
  dict for {name place} [pins_matching $pattern] {
    set y [lindex $place 1]
    if {($half eq "north" && $y <= $middle) || ($half eq "south" && $y >= $middle) || ($half eq "centre" && abs($y - $middle) > $centre_band)} {
      fail "pin $name is not in the $half of its edge"
    }
  }
}

proc expect_bus_order {bus} {
  set bits {}
  dict for {name place} [pins_matching "$bus\\\[*"] {
    regexp {\[(\d+)\]} $name -> bit
    lappend bits [list $bit [lindex $place 1]]
  }
  if {![llength $bits]} {
    fail "bus $bus has no pins"
    return
  }
  set previous_y ""
  foreach entry [lsort -integer -decreasing -index 0 $bits] {
    if {$previous_y ne "" && [lindex $entry 1] >= $previous_y} {
      fail "$bus\[[lindex $entry 0]\] is out of order"
    }
    set previous_y [lindex $entry 1]
  }
}

foreach pattern {in0_* in1_* frm_* clk_* scan_clk rst_* test_mode scan_en scan_in*} {
  expect_side $pattern west
}
foreach pattern {main* peak* scan_out*} {
  expect_side $pattern east
}
expect_half in0_* north
expect_half in1_* south
foreach pattern {clk_dfe clk_frm rst_dfe_n rst_frm_n frm_*} {
  expect_half $pattern centre
}
foreach pattern {main0_* peak0_*} {
  expect_half $pattern north
}
foreach pattern {main1_* peak1_*} {
  expect_half $pattern south
}
foreach bus {in0_tdata in1_tdata in0_tuser main0_tdata main0_tuser peak0_tdata main1_tdata peak1_tdata scan_in scan_out} {
  expect_bus_order $bus
}
set lowest_drive [tcl::mathfunc::min {*}[lmap place [dict values [pins_matching {[mp]*}]] {lindex $place 1}]]
dict for {name place} [pins_matching scan_out*] {
  if {[lindex $place 1] >= $lowest_drive} {
    fail "pin $name is not below the drive outputs"
  }
}
set path0_lowest [tcl::mathfunc::min {*}[lmap place [dict values [pins_matching {*0_*}]] {lindex $place 1}]]
set path1_highest [tcl::mathfunc::max {*}[lmap place [dict values [pins_matching {*1_*}]] {lindex $place 1}]]
if {$path0_lowest <= $path1_highest} {
  fail "path 0 pins reach below path 1 pins"
}
puts "pins checked: [dict size $pins]"

# Check the routing layers
puts "step: routing layers"
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M7"
}
if {$::env(MIN_ROUTING_LAYER) ne "M2"} {
  fail "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER), not M2"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [odb::getWireShapes [$net getWire]] {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getRoutingLevel] > $max_layer} {
      incr high_wires
      break
    }
  }
}
if {$high_wires} {
  fail "$high_wires signal nets are routed above $::env(MAX_ROUTING_LAYER)"
}
puts "signal layers M2 to $::env(MAX_ROUTING_LAYER), nets above: $high_wires"

# Check the scan flops
puts "step: scan"
set scan_enable [[$block findBTerm scan_en] getNet]

# Follow a net back through buffers to its source net
proc buffered_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set scan_flops 0
set plain {}
set loose 0
set lockups 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match SDF* $master_name]} {
    incr scan_flops
    if {[buffered_source [[$inst findITerm SE] getNet]] ne $scan_enable} {
      incr loose
    }
  } elseif {[string match ICG* $master_name]} {
    if {[buffered_source [[$inst findITerm SE] getNet]] ne $scan_enable} {
      fail "clock gate [$inst getName] has SE off scan_en"
    }
  } elseif {[string match scan_lockup_* [$inst getName]]} {
    incr lockups
  } elseif {[$master isSequential] && ![$master isBlock]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {$loose} {
  fail "$loose scan flops have SE off scan_en"
}
foreach entry $plain {
  if {![string match *DFFASRHQN* $entry]} {
    fail "flop without scan: $entry"
  }
}
if {!$scan_flops} {
  fail "no scan flops"
}
puts "scan flops $scan_flops, lockup latches $lockups, flops with an asynchronous reset left without scan [llength $plain]"

# Trace each chain from scan_in to scan_out
# A link is the SI pin of a scan flop or the D pin of a lockup latch on the
# net that the previous element drives; the chain ends where a buffer of the
# net reaches the scan_out port of the same index.
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  set seen [dict create]
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set name [[$inst getMaster] getName]
      if {([string match SDF* $name] && $pin eq "SI") || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
        set next $inst
      }
    }
    if {$next eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} { set ended 1 }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          foreach bterm [[[[$iterm getInst] findITerm Y] getNet] getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} { set ended 1 }
          }
        }
      }
      break
    }
    if {[dict exists $seen [$next getName]]} {
      break
    }
    dict set seen [$next getName] 1
    if {[string match SDF* [[$next getMaster] getName]]} {
      incr length
      set net [[$next findITerm QN] getNet]
    } else {
      set net [[$next findITerm Q] getNet]
    }
  }
  if {!$ended} {
    fail "chain $chain does not reach scan_out\[$chain\] (traced $length flops)"
  }
  lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
  fail "chains are not balanced within one flop: $shortest to $longest"
}
if {[tcl::mathop::+ {*}$lengths] != $scan_flops} {
  fail "chains hold [tcl::mathop::+ {*}$lengths] of $scan_flops scan flops"
}
puts "scan chains 16, lengths $shortest to $longest"

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures problems"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"

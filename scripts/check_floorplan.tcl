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
set cell_count 0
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
    incr cell_count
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

# Read the spare settings
set spares [expr {[info exists ::env(PBS_SPARES)] && $::env(PBS_SPARES) eq "1"}]
set spare_prefix ""
if {$spares} {
  if {![info exists ::env(PBS_SPARE_PREFIX)] || $::env(PBS_SPARE_PREFIX) eq ""} {
    fail "PBS_SPARES is 1 but PBS_SPARE_PREFIX is not set"
    set spares 0
  } else {
    set spare_prefix $::env(PBS_SPARE_PREFIX)
  }
}

proc is_spare {name} {
  global spares spare_prefix
  return [expr {$spares && [string first $spare_prefix $name] == 0}]
}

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
set spare_flops 0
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
  } elseif {[string match DFFHQN* $master_name] && [is_spare [$inst getName]]} {
    incr spare_flops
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
if {$spares} {
  puts "spare flops left without scan $spare_flops"
}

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
  foreach name [dict keys $seen] {
    if {[is_spare $name]} {
      fail "spare $name is in scan chain $chain"
    }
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

# Check the spare cells
# A spare flop is exempt from the scan rule by its name alone, so every cell on
# a cluster's tie net must carry that cluster's name.
proc fail_list {items message} {
  if {[llength $items]} {
    fail "$message: [llength $items], such as [lindex $items 0]"
  }
}

if {$spares} {
  puts "step: spares"

  # Gather the clusters by number
  set clusters [dict create]
  set tie_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_spare $name]} {
      continue
    }
    if {![regexp {^c(\d+)_\w+$} [string range $name [string length $spare_prefix] end] -> number]} {
      fail "spare $name is not named ${spare_prefix}cNN_<role>"
      continue
    }
    dict lappend clusters $number $inst
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[is_spare $name] && [regexp {^c(\d+)_lo$} [string range $name [string length $spare_prefix] end] -> number]} {
      dict set tie_nets $number $net
      dict lappend clusters $number
    }
  }

  # Check the count and the numbering
  set numbers [lsort -integer [lmap key [dict keys $clusters] {scan $key %d}]]
  if {![llength $numbers]} {
    fail "no cell carries the spare prefix $spare_prefix"
  } elseif {[llength $numbers] < 50 || [llength $numbers] > 80} {
    fail "[llength $numbers] spare clusters, not 50 to 80"
  }
  for {set number 0} {[llength $numbers] && $number < [lindex $numbers end]} {incr number} {
    if {$number ni $numbers} {
      fail [format "spare cluster %sc%02d is missing" $spare_prefix $number]
    }
  }

  # Check each cluster's mix, ties, outputs and attributes
  set planned [lsort {
    INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R
    NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
    AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_R
    AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R
    TIELOx1_ASAP7_75t_R
  }]
  set spare_cells 0
  set tie_cells 0
  set centres [dict create]
  set untied_inputs {}
  set untied_clocks {}
  set driving_outputs {}
  set free_logic {}
  set touched_flops {}
  set free_nets {}
  set unfixed {}
  foreach number [lsort [dict keys $clusters]] {
    set tag $spare_prefix\c$number
    set tie_net ""
    if {[dict exists $tie_nets $number]} {
      set tie_net [dict get $tie_nets $number]
    } else {
      fail "spare cluster $tag has no tie net ${tag}_lo"
    }
    set masters {}
    set box {}
    foreach inst [dict get $clusters $number] {
      set name [$inst getName]
      set master_name [[$inst getMaster] getName]
      lappend masters $master_name
      set flop [string match DFF* $master_name]
      set tie [string match TIELO* $master_name]
      if {$tie} {
        incr tie_cells
      } else {
        incr spare_cells
      }
      if {$flop && [$inst isDoNotTouch]} {
        lappend touched_flops $name
      }
      if {!$flop && ![$inst isDoNotTouch]} {
        lappend free_logic $name
      }
      if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend unfixed "$name ([$inst getPlacementStatus])"
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin $name/[$mterm getName]
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
          if {$net ne $tie_net} {
            if {[$mterm getSigType] eq "CLOCK"} {
              lappend untied_clocks $pin
            } else {
              lappend untied_inputs $pin
            }
          }
        } elseif {!$tie && $net ne "NULL"} {
          lappend driving_outputs "$pin ([$net getName])"
        }
      }
      set cell [$inst getBBox]
      if {![llength $box]} {
        set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
          [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
      }
    }

    # Compare the mix with the plan
    set missing $planned
    set extra {}
    foreach master_name $masters {
      set index [lsearch -exact $missing $master_name]
      if {$index < 0} {
        lappend extra $master_name
      } else {
        set missing [lreplace $missing $index $index]
      }
    }
    set differences {}
    if {[llength $missing]} {
      lappend differences "lacks [join $missing {, }]"
    }
    if {[llength $extra]} {
      lappend differences "has an extra [join $extra {, }]"
    }
    if {[llength $differences]} {
      fail "spare cluster $tag [join $differences { and }]"
    }

    # Check the tie net and its driver
    if {$tie_net ne ""} {
      if {![$tie_net isDoNotTouch]} {
        lappend free_nets [$tie_net getName]
      }
      set drivers {}
      set strangers {}
      foreach iterm [$tie_net getITerms] {
        set inst [$iterm getInst]
        if {[string first ${tag}_ [$inst getName]] != 0 && [$inst getName] ni $strangers} {
          lappend strangers [$inst getName]
          fail "cell [$inst getName] on tie net [$tie_net getName] is not named ${tag}_*"
        }
        if {[$iterm isOutputSignal]} {
          lappend drivers [$inst getName] [[$inst getMaster] getName]
        }
      }
      if {[llength $drivers] != 2 || [string first ${tag}_ [lindex $drivers 0]] != 0 || ![string match TIELO* [lindex $drivers 1]]} {
        fail "tie net [$tie_net getName] is not driven by its cluster's tie cell alone (drivers: [join $drivers { }])"
      }
    }

    if {[llength $box]} {
      lassign $box x0 y0 x1 y1
      dict set centres $tag [list [microns [expr {($x0 + $x1) / 2.0}]] [microns [expr {($y0 + $y1) / 2.0}]]]
    }
  }
  fail_list $untied_inputs "spare input pins off their cluster's tie net"
  fail_list $untied_clocks "spare flop clock pins not tied"
  fail_list $driving_outputs "spare outputs driving a net"
  fail_list $free_logic "logic spares and tie cells without dont_touch"
  fail_list $touched_flops "spare flops with dont_touch"
  fail_list $free_nets "spare tie nets without dont_touch"
  fail_list $unfixed "spares not placed FIRM"
  puts [format "spare clusters %d, spare cells %d (%.2f%% of %d placed cells), tie cells %d" \
    [dict size $clusters] $spare_cells [expr {100.0 * $spare_cells / max($cell_count, 1)}] $cell_count $tie_cells]

  # Measure the largest gap between neighbouring clusters
  # A spare buffer is rated for 20 um of wire, so that is the gap allowed.
  if {[dict size $centres] >= 2} {
    set gap 0.0
    set gap_cluster ""
    dict for {tag centre} $centres {
      lassign $centre x y
      set nearest ""
      dict for {other point} $centres {
        if {$other ne $tag} {
          set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
      }
      if {$nearest > $gap} {
        set gap $nearest
        set gap_cluster $tag
      }
    }
    if {$gap > 20.0} {
      fail [format "spare cluster %s is %.2f um from its nearest neighbour, over 20 um" $gap_cluster $gap]
    }

    # Measure the farthest row site from a cluster, sampled every 2 um
    set row_spans [dict create]
    foreach row [$block getRows] {
      set box [$row getBBox]
      dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set row_bottom [tcl::mathfunc::min {*}[dict keys $row_spans]]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set sample [expr {2 * $dbu}]
    set farthest 0.0
    set farthest_site {}
    for {set y [expr {[$core yMin] + $sample / 2}]} {$y < [$core yMax]} {incr y $sample} {
      set key [expr {$row_bottom + ($y - $row_bottom) / $row_height * $row_height}]
      if {$y < $row_bottom || ![dict exists $row_spans $key]} {
        continue
      }
      for {set x [expr {[$core xMin] + $sample / 2}]} {$x < [$core xMax]} {incr x $sample} {
        set on_row 0
        foreach span [dict get $row_spans $key] {
          if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
            set on_row 1
            break
          }
        }
        if {!$on_row} {
          continue
        }
        set nearest ""
        dict for {tag point} $centres {
          set distance [expr {hypot([microns $x] - [lindex $point 0], [microns $y] - [lindex $point 1])}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
        if {$nearest > $farthest} {
          set farthest $nearest
          set farthest_site [list [microns $x] [microns $y]]
        }
      }
    }
    if {![llength $farthest_site]} {
      fail "no row site sampled for the distance to the spare clusters"
    } else {
      puts [format "largest gap between clusters %.2f um (%s), farthest row site %.2f um from a cluster (at %.1f, %.1f um)" \
        $gap $gap_cluster $farthest {*}$farthest_site]
    }
  } elseif {[dict size $clusters]} {
    fail "gaps not measured with [dict size $centres] placed spare clusters"
  }
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures problems"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"

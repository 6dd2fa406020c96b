# Clear-on-read patch in metal

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(PBS_SPARE_PREFIX)
set report [open $::env(RC_REPORT) w]

proc pin_net {name pin} {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$name/$pin is on no net"
  }
  return $net
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc insts_matching {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] [db_name $pattern]]
  if {![llength $found]} {
    error "no cell matches $pattern"
  }
  return [lmap name $found {[ord::get_db_block] findInst $name}]
}

proc microns {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

# Reset nets and their polarity
# Every net below the clk_dfe reset synchronizer's output through buffers and
# inverters, with 1 where the net is high in reset.
proc reset_tree {} {
  set tree [dict create]
  set front {}
  foreach inst [insts_matching {u_clocks.u_dfe_reset_sync.reset$*}] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      lappend front [list [[$inst findITerm QN] getNet] 0 0]
    }
  }
  while {[llength $front]} {
    set front [lassign $front entry]
    lassign $entry net level depth
    if {[dict exists $tree [$net getName]]} {
      continue
    }
    dict set tree [$net getName] [list $level $depth]
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
        set out [[output_iterm [$iterm getInst]] getNet]
        if {$out ne "NULL"} {
          lappend front [list $out [expr {[string match INV* $master] ? !$level : $level}] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $tree
}

# The reset net of a polarity whose driver is nearest to a point
# With a reach in um, the net nearest the synchronizer among those within
# the reach, since each level of the tree's buffers costs the reset time.
proc reset_net {tree level point {reach 0}} {
  set best ""
  set best_distance 0
  set best_depth 0
  dict for {name entry} $tree {
    lassign $entry net_level depth
    if {$net_level != $level} {
      continue
    }
    set driver [[[ord::get_db_block] findNet $name] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [centre [list [$driver getInst]]] x y
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$reach > 0 && $distance > $reach * $::dbu} {
      continue
    }
    if {$best eq "" || ($reach > 0 && $depth < $best_depth) || (($reach == 0 || $depth == $best_depth) && $distance < $best_distance)} {
      set best_depth $depth
      set best [[ord::get_db_block] findNet $name]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no reset net of level $level"
  }
  return $best
}

# Spare pool
# A spare is free while its output drives no net.
set pool [dict create]
foreach inst [$block getInsts] {
  if {![string match ${prefix}* [$inst getName]]} {
    continue
  }
  set kind [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""]
  if {$kind eq "TIELOx1"} {
    continue
  }
  if {[[$inst findITerm [expr {[string match DFF* $kind] ? "QN" : "Y"}]] getNet] eq "NULL"} {
    dict lappend pool $kind $inst
  }
}
dict for {kind insts} $pool {
  puts $report "pool $kind [llength $insts]"
}

# Take the free spare of a kind nearest to a point
# A cluster gives at most ten of its sixteen cells where another has the kind
# free. With every cell of a cluster joined, the router found no room for the
# pins on M2 and left shorts at three clusters (r47, second try).
set used {}
set cluster_used [dict create]
set cluster_cap 10
proc cluster_of {inst} {
  regexp {^(.*_c\d+)_} [$inst getName] -> cluster
  return $cluster
}

proc nearest {kind point} {
  global pool cluster_used cluster_cap
  set best ""
  set best_distance 0
  foreach full {0 1} {
    foreach inst [expr {[dict exists $pool $kind] ? [dict get $pool $kind] : {}}] {
      set cluster [cluster_of $inst]
      if {!$full && [dict exists $cluster_used $cluster] && [dict get $cluster_used $cluster] >= $cluster_cap} {
        continue
      }
      lassign [centre [list $inst]] x y
      set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      break
    }
  }
  return [list $best $best_distance]
}

proc take {kind point label} {
  global pool used report cluster_used
  lassign [nearest $kind $point] best best_distance
  if {$best eq ""} {
    error "no free spare $kind left for $label"
  }
  dict set pool $kind [lsearch -all -inline -exact -not [dict get $pool $kind] $best]
  lappend used $best
  dict incr cluster_used [cluster_of $best]
  puts $report [format "spare %-28s %-9s %-24s %6s um from its cone" [$best getName] $kind $label [microns $best_distance]]
  return $best
}

# Join a pin to a net, freeing it from its tie
# A tie net is dont_touch, which stops a disconnect, so it is lifted for it.
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
}

# Ways to build each function from the spares
# A pin that is not named stays on the cluster's tie, which is low, so NOR2
# and XNOR2 with one input tied invert, and AOI22 and OAI22 with their inputs
# paired give NAND2 and NOR2. AND2 and OR2 fall back on an inverted NAND2 or
# NOR2 when no spare of their own is near.
set ways [dict create \
  INV {{INVx1 {A 0}} {NOR2x1 {A 0}} {XNOR2x2 {A 0}}} \
  BUF {{BUFx4 {A 0}}} \
  NAND2 {{NAND2x1 {A 0 B 1}} {AOI22x1 {A1 0 A2 1 B1 0 B2 1}} {OAI22x1 {A1 0 A2 0 B1 1 B2 1}}} \
  NOR2 {{NOR2x1 {A 0 B 1}} {OAI22x1 {A1 0 A2 1 B1 0 B2 1}} {AOI22x1 {A1 0 A2 0 B1 1 B2 1}}} \
  AND2 {{AND2x2 {A 0 B 1}} {INV NAND2}} \
  OR2 {{OR2x2 {A 0 B 1}} {INV NOR2}} \
  XOR2 {{XOR2x2 {A 0 B 1}} {INV XNOR2}} \
  XNOR2 {{XNOR2x2 {A 0 B 1}} {INV XOR2}} \
  AOI22 {{AOI22x1 {A1 0 A2 1 B1 2 B2 3}}} \
  OAI22 {{OAI22x1 {A1 0 A2 1 B1 2 B2 3}}}]

# The way to build a function whose spare is nearest to a point
# A way of two cells counts its nearer cell's distance and two_cell_um more,
# and looks no further than one inverted cell.
set two_cell_um 5
proc best_way {function point {depth 0}} {
  global ways
  set best ""
  set best_distance 1e12
  foreach way [dict get $ways $function] {
    if {[dict exists $ways [lindex $way 0]]} {
      if {$depth} {
        continue
      }
      lassign [best_way [lindex $way 1] $point 1] inner distance
      if {$inner eq ""} {
        continue
      }
      set distance [expr {$distance + $::two_cell_um * $::dbu}]
    } else {
      lassign [nearest [lindex $way 0] $point] inst distance
      if {$inst eq ""} {
        continue
      }
    }
    if {$distance < $best_distance} {
      set best $way
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# One function from the spares at a point; returns its output net
proc gate {function label point args} {
  global ways block
  set best [lindex [best_way $function $point] 0]
  if {$best eq ""} {
    error "no spare left to build $function for $label"
  }
  lassign $best kind map
  if {[dict exists $ways $kind]} {
    return [gate $kind $label $point [gate $map ${label}_n $point {*}$args]]
  }
  set inst [take $kind $point $label]
  $inst setDoNotTouch 0
  foreach {pin index} $map {
    join_pin $inst $pin [lindex $args $index]
  }
  set out [odb::dbNet_create $block rc_$label]
  if {$out eq "NULL"} {
    error "cannot create net rc_$label"
  }
  join_pin $inst [expr {[string match DFF* $kind] ? "QN" : "Y"}] $out
  $inst setDoNotTouch 1
  return $out
}

# Carry a net to a far point through spare buffers
# Each buffer drives at most span um of straight line, the reach that the
# spares are rated for.
proc carry {net from to label span} {
  set length [expr {hypot([lindex $to 0] - [lindex $from 0], [lindex $to 1] - [lindex $from 1]) / $::dbu}]
  set stages [expr {int(ceil($length / $span)) - 1}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / ($stages + 1)}]
    set point [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
      [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
    set net [gate BUF ${label}_$stage $point $net]
  }
  return $net
}

# Move every load of a net to another net
proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
}

# Anchors
set reset [reset_tree]
set bank [centre [concat [insts_matching {u_config.u_queue.g_entry*.entry*}] [insts_matching {u_config.u_decoder.fields*}]]]

# Tap a register's output through a spare buffer beside it
# The decoder's and the queue's registers drive the bank's read path with
# single-width outputs. Joined to them directly, the change's gates a cluster
# or two away slowed their edges from 27 to 172 ps and took the read path to
# -272 ps at SS (r47's first try), so each takes the change's loads through a
# buffer of its own.
proc tap {name pin label} {
  set net [pin_net $name $pin]
  return [gate BUF ${label}_tap [centre [list [find_inst $name]]] $net]
}

# The middle of the cells that drive some nets
proc drivers_centre {args} {
  set insts {}
  foreach net $args {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend insts [$driver getInst]
    }
  }
  return [centre $insts]
}
# Source of a clock net through the tree's buffers
proc clock_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|CKBUF)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The leaf of a clock nearest to a point, among the clock nets of a group's
# flip-flops that the tree's buffers alone join to that clock
# The group's clock gates are left out: the tree reaches their clock pins
# ahead of the registers, by their own delay (their leaves arrived about
# 75 ps ahead of the registers' mean at SS in r51), so a flip-flop joined to
# one would fall outside the skew limit among unscheduled registers.
proc clock_leaf {pattern clock point} {
  set source [clock_source $clock]
  set best ""
  set best_distance 0
  foreach inst [insts_matching $pattern] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
      continue
    }
    if {[clock_source [$iterm getNet]] ne $source} {
      continue
    }
    lassign [centre [list [[[$iterm getNet] getFirstOutput] getInst]]] x y
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$iterm getNet]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of [$clock getName] on $pattern"
  }
  return $best
}

foreach bit {0 1 2 3 4 5 6} {
  set address_n($bit) [tap "u_config.u_decoder.fields\[[expr {32 + $bit}]\]\$_DFF_P_" QN address_$bit]
}
foreach bit {0 1 2} {
  set write_n($bit) [tap "u_config.u_queue.write_pointer\[$bit\]\$_SDFFE_PP0P_" QN write_$bit]
  set read_n($bit) [tap "u_config.u_queue.read_pointer\[$bit\]\$_SDFFE_PP0P_" QN read_$bit]
}
set command_read_n [tap {u_config.u_decoder.command_read$_SDFF_PP0_} QN command_read]
puts $report "bank at [microns [lindex $bank 0]] [microns [lindex $bank 1]] um"

# Read of CLIPS
# The address is a path register at offset 0xC: bits 6:0 are 0b0p1_1100. The
# decode is a tree of two-input gates, each placed beside its inputs, with the
# path bit and the read flag in its last level.
set upper [gate NOR2 offset_upper [drivers_centre $address_n(4) $address_n(3)] $address_n(4) $address_n(3)]
set lower_n [gate NAND2 offset_lower [drivers_centre $address_n(1) $address_n(0)] $address_n(1) $address_n(0)]
set middle [gate NOR2 offset_middle [drivers_centre $address_n(2) $lower_n] $address_n(2) $lower_n]
set offset_n [gate NAND2 offset_clips [drivers_centre $upper $middle] $upper $middle]
set address(5) [gate INV path_index [drivers_centre $address_n(5)] $address_n(5)]

# Room in the queue
# The queue is full when the write pointer leads the read pointer by four,
# bit 2 of their difference: wp2 ^ rp2 ^ (wp[1:0] < rp[1:0]). It is formed
# from the pointer registers rather than from the entries' gate enables,
# whose decode leaves the clear too little of its cycle.
set high_differ [gate XOR2 pointer_high $bank $write_n(2) $read_n(2)]
set below_1 [gate NOR2 pointer_below_1 $bank [gate INV write_1 $bank $write_n(1)] $read_n(1)]
set equal_1 [gate XNOR2 pointer_equal_1 $bank $write_n(1) $read_n(1)]
set below_0 [gate NOR2 pointer_below_0 $bank [gate INV write_0 $bank $write_n(0)] $read_n(0)]
set below_n [gate AOI22 pointer_below $bank $equal_1 $below_0 $below_1 $below_1]
set room [gate XOR2 queue_room $bank $high_differ $below_n]

# Counters
foreach path {0 1} {
  set counters($path) [insts_matching "u_path$path.u_drive.clips*"]
  set drive($path) [centre $counters($path)]
}

# Pending clears
# A toggle on the bank's clock marks each new clear, and its copy on the gated
# clock loads the toggle on datapath edges only, as the counters do, so the
# clear is pending while the two differ. The spanned flag, also on the gated
# clock, loads the new clear itself. A hold register beside each path's
# counters follows the pending state one edge late on the ungated clock; it
# zeroes the counters' read and, carried back to the bank, blocks a new clear.
# Each register takes the reset as a gate on its input, since spare
# flip-flops have none.
set bank_reset [reset_net $reset 1 $bank]
set free_clock [pin_net u_clocks.u_root_gate.u_icg CLK]
set gated_clock [pin_net u_clocks.u_root_gate.u_icg GCLK]
foreach path {0 1} {
  foreach role {toggle taken spanned} {
    set ff($role,$path) [take DFFHQNx1 $bank ${role}_$path]
    set q_n($role,$path) [odb::dbNet_create $block rc_${role}_${path}_n]
    join_pin $ff($role,$path) QN $q_n($role,$path)
  }
  set pending_n($path) [gate XNOR2 pending_$path [centre [list $ff(toggle,$path) $ff(taken,$path)]] \
    $q_n(toggle,$path) $q_n(taken,$path)]

  # Hold beside the counters
  set source [centre [list [[$pending_n($path) getFirstOutput] getInst]]]
  set far_n($path) [carry $pending_n($path) $source $drive($path) clear_${path}_wire 25]
  set drive_reset($path) [reset_net $reset 1 $drive($path)]
  set ff(hold,$path) [take DFFHQNx1 $drive($path) hold_$path]
  join_pin $ff(hold,$path) D [gate OR2 hold_reset_$path $drive($path) $far_n($path) $drive_reset($path)]
  set hold_q [odb::dbNet_create $block rc_hold_q_$path]
  join_pin $ff(hold,$path) QN $hold_q
  # The flip-flop drives one buffer beside it, which drives the rest
  set hold($path) [gate BUF hold_drive_$path [centre [list $ff(hold,$path)]] $hold_q]
  set hold_bank [carry $hold($path) $drive($path) $bank hold_${path}_wire 25]

  # New clear
  set select_n [expr {$path ? $address_n(5) : $address(5)}]
  # The queue's room comes last, one level ahead of the new clear, since its
  # pointer compare is the deepest input.
  set asked [gate NOR2 asked_$path [drivers_centre $command_read_n $select_n] $command_read_n $select_n]
  set asked_low_n [gate NAND2 asked_low_$path [drivers_centre $asked $address_n(6)] $asked $address_n(6)]
  set decoded [gate NOR2 decoded_$path [drivers_centre $asked_low_n $offset_n] $asked_low_n $offset_n]
  set request_n [gate NAND2 request_$path [drivers_centre $decoded $room] $decoded $room]
  set new_clear_n [gate OR2 new_clear_$path [drivers_centre $request_n] $request_n $hold_bank]
  set next_n [gate XNOR2 toggle_next_$path [drivers_centre $new_clear_n] $q_n(toggle,$path) $new_clear_n]
  join_pin $ff(toggle,$path) D [gate NOR2 toggle_reset_$path [centre [list $ff(toggle,$path)]] $next_n $bank_reset]
  join_pin $ff(taken,$path) D [gate NOR2 taken_reset_$path [centre [list $ff(taken,$path)]] $q_n(toggle,$path) $bank_reset]
  join_pin $ff(spanned,$path) D [gate NOR2 spanned_reset_$path [centre [list $ff(spanned,$path)]] $new_clear_n $bank_reset]

  foreach role {toggle taken spanned} {
    set clock [clock_leaf {u_config.*} [expr {$role eq "toggle" ? $free_clock : $gated_clock}] \
      [centre [list $ff($role,$path)]]]
    join_pin $ff($role,$path) CLK $clock
    puts $report "clock [$ff($role,$path) getName] on [$clock getName]"
  }
  set clock [clock_leaf {u_config.*} $free_clock [centre [list $ff(hold,$path)]]]
  join_pin $ff(hold,$path) CLK $clock
  puts $report "clock [$ff(hold,$path) getName] on [$clock getName]"
}

# ID revision 2: bit 4 clears and bit 5 sets at address 0x00
set id_high_n [gate NAND2 id_high $bank $address_n(6) $address_n(5)]
set id_middle_n [gate NAND2 id_middle $bank $address_n(4) $address_n(3)]
set id_low_n [gate NAND2 id_low $bank $address_n(2) $address_n(1)]
set id_upper [gate NOR2 id_upper $bank $id_high_n $id_middle_n]
set id_lower [gate NOR2 id_lower $bank $id_low_n [gate INV address_0 $bank $address_n(0)]]
set is_id_n [gate NAND2 is_id $bank $id_upper $id_lower]
set is_id [gate INV is_id_pos $bank $is_id_n]

foreach bit {4 5} {
  set value [$block findNet [db_name "u_config.read_value\[$bit\]"]]
  if {$value eq "NULL"} {
    error "no net u_config.read_value\[$bit\]"
  }
  set near [centre [lmap iterm [$value getITerms] {$iterm getInst}]]
  if {$bit == 4} {
    set gated [gate AND2 read_value_4 $near $value $is_id_n]
  } else {
    set gated [gate OR2 read_value_5 $near $value $is_id]
  }
  foreach iterm [$value getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $used} {
      $iterm disconnect
      $iterm connect $gated
    }
  }
}

# The load of a counter bit that leads to the read
# Of a counter bit's loads, exactly one reaches the response queue's entries
# within a few levels and no counter; the others feed the count and the scan
# chain. Found by walking the netlist forward from each load.
proc reaches {iterm depth} {
  set queue 0
  set counter 0
  set front [list [$iterm getInst]]
  set seen [dict create]
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach inst $front {
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[[$inst getMaster] isSequential]} {
        if {[string match u_config.u_queue.* [$inst getName]]} {
          incr queue
        } elseif {[string match *.u_drive.clips* [$inst getName]]} {
          incr counter
        }
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          foreach load [[$out getNet] getITerms] {
            if {[$load isInputSignal]} {
              lappend next [$load getInst]
            }
          }
        }
      }
    }
    set front $next
  }
  return [list $queue $counter]
}

proc read_load {register} {
  set net [[$register findITerm QN] getNet]
  set inverted 0
  while {1} {
    set found {}
    set shared {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [reaches $iterm 12] queue counter
      if {$queue && !$counter} {
        lappend found $iterm
      } elseif {$queue} {
        lappend shared $iterm
      }
    }
    if {[llength $found] == 1 && ![llength $shared]} {
      return [list [lindex $found 0] $inverted]
    }
    # An inverter or buffer shared with the count is followed to its loads
    set inst [expr {[llength $shared] == 1 && ![llength $found] ? [[lindex $shared 0] getInst] : ""}]
    if {$inst eq "" || ![regexp {^(INV|BUF)} [[$inst getMaster] getName] -> kind]} {
      error "[$register getName]: [llength $found] loads lead to the read alone and [llength $shared] share it with the count"
    }
    set net [[output_iterm $inst] getNet]
    set inverted [expr {$kind eq "INV" ? !$inverted : $inverted}]
  }
}

# Clear the counters
# Each counter bit's last gate takes the reset; its reset pin moves to a net
# that is also asserted by the clear. Bits 0 and 1 then load the sum of the
# restarting edge's slot flag and, where the last datapath edge was the
# clear's own, that edge's flag from the last-flag register.
foreach path {0 1} {
  set here $drive($path)
  set kill [gate NAND2 kill_$path $here [reset_net $reset 0 $here] $far_n($path)]
  set keep_n [gate AND2 keep_$path $here [reset_net $reset 0 $here] $far_n($path)]
  set spanned_n [carry $q_n(spanned,$path) [centre [list $ff(spanned,$path)]] $here spanned_${path}_wire 25]
  set bits {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
  foreach bit $bits {
    set register [find_inst "u_path$path.u_drive.clips\[$bit\]\$_SDFFE_PP0P_"]
    set last [[[[$register findITerm D] getNet] getFirstOutput] getInst]
    while {[string match BUF* [[$last getMaster] getName]] && [llength [[[output_iterm $last] getNet] getITerms]] == 2} {
      set last [[[[$last findITerm A] getNet] getFirstOutput] getInst]
    }
    set moved 0
    foreach iterm [$last getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $reset [$net getName]]} {
        continue
      }
      $iterm disconnect
      $iterm connect [expr {[lindex [dict get $reset [$net getName]] 0] ? $kill : $keep_n}]
      incr moved
    }
    if {$moved != 1} {
      error "u_path$path.u_drive.clips\[$bit\]: $moved reset pins on its last gate [$last getName]"
    }
    if {[llength [[[output_iterm $last] getNet] getITerms]] != 2} {
      error "u_path$path.u_drive.clips\[$bit\]: its last gate [$last getName] drives more than the register"
    }
  }

  # Last slot flag, on the counters' own leaf
  set slot_n [tap "u_path$path.u_drive.slot_clipped\$_SDFF_PP0_" QN slot_$path]
  set ff(last,$path) [take DFFHQNx1 $here last_flag_$path]
  set slot [gate INV slot_pos_$path $here $slot_n]
  join_pin $ff(last,$path) D $slot
  set last_n [odb::dbNet_create $block rc_last_flag_${path}_n]
  join_pin $ff(last,$path) QN $last_n
  set counter_clock [[[find_inst "u_path$path.u_drive.clips\[0\]\$_SDFFE_PP0P_"] findITerm CLK] getNet]
  set clock [clock_leaf "u_path$path.u_drive.*" $gated_clock [centre [list $ff(last,$path)]]]
  join_pin $ff(last,$path) CLK $clock
  puts $report "clock [$ff(last,$path) getName] on [$clock getName] (counters on [$counter_clock getName])"

  # Restart sum: bit 0 is flag XOR carry, bit 1 is flag AND carry
  # Each is one cell, so that the spanned flag, which comes from the bank,
  # passes five gates to the counter's input: carry = NOR2(spanned_n,
  # last_n), the sum's XOR2 or AND2 of the slot flag and the carry, its NAND2
  # with the pending clear, the restart's NOR2 with the reset and the load's
  # OR2. With two-cell OR2s it took nine (r51).
  # The reset comes from the shallowest level of its tree within 40 um and
  # enters at the last gate before the register's own, because the tree's
  # leaves reach the counters late (842 ps at SS in r47's third try).
  set carry [gate NOR2 carry_$path $here $spanned_n $last_n]
  set pending [gate INV pending_pos_$path $here $far_n($path)]
  set restart_value(0) [gate XOR2 sum_$path $here $slot $carry]
  set restart_value(1) [gate AND2 both_$path $here $slot $carry]
  foreach bit {0 1} {
    set register [find_inst "u_path$path.u_drive.clips\[$bit\]\$_SDFFE_PP0P_"]
    set near [centre [list $register]]
    set early_reset [reset_net $reset 1 $near 40]
    set start_n [gate NAND2 restart_value_${bit}_$path $near $pending $restart_value($bit)]
    set restart [gate NOR2 restart_${bit}_$path $near $start_n $early_reset]
    set counted [[$register findITerm D] getNet]
    join_pin $register D [gate OR2 load_${bit}_$path $near $counted $restart]
  }
}

# Zero the counters' read while the hold is set
# Each bit's load that leads to the read takes the bit through an OR2 with the
# hold, which reads as a zero count. The read's gates take their spares after
# both paths' restarts, whose paths from the bank are the longest of the
# change into the counters.
foreach path {0 1} {
  set bits {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}

  # The hold reaches the read through a buffer of its own near the loads of
  # each four bits
  foreach bit $bits {
    set read_at($bit) [read_load [find_inst "u_path$path.u_drive.clips\[$bit\]\$_SDFFE_PP0P_"]]
  }
  set hold_near {}
  foreach quarter {0 1 2 3} {
    set loads [lmap bit [lrange $bits [expr {4 * $quarter}] [expr {4 * $quarter + 3}]] {[lindex $read_at($bit) 0] getInst}]
    lappend hold_near [gate BUF hold_${path}_$quarter [centre $loads] $hold($path)]
  }
  foreach bit $bits {
    set register [find_inst "u_path$path.u_drive.clips\[$bit\]\$_SDFFE_PP0P_"]
    # Zero the read while the hold is set
    # A load behind an inverter takes the count itself, so it is gated from
    # the register's own inverted output. The gate is one cell unless that
    # cell lies more than 8 um farther than the nearer cell of two: a second
    # stage costs more than the wire (an OAI22 as NOR2 and an inverter took
    # 185 ps of r51's worst path from the hold at SS).
    lassign $read_at($bit) load inverted
    set point [centre [list [$load getInst]]]
    set hold_here [lindex $hold_near [expr {$bit / 4}]]
    set two_cell_um 8
    if {$inverted} {
      set zeroed [gate NOR2 read_zero_${path}_$bit $point [[$register findITerm QN] getNet] $hold_here]
    } else {
      set zeroed [gate OR2 read_zero_${path}_$bit $point [$load getNet] $hold_here]
    }
    set two_cell_um 5
    $load disconnect
    $load connect $zeroed
    puts $report "read of [$register getName] at [[$load getInst] getName]/[[$load getMTerm] getName][expr {$inverted ? " behind an inverter" : ""}]"
  }
}

# Record the flip-flops joined to a clock, for the configuration's except list
foreach path {0 1} {
  puts $report "clocked $path [$ff(toggle,$path) getName] [$ff(taken,$path) getName] [$ff(spanned,$path) getName] [$ff(last,$path) getName] [$ff(hold,$path) getName]"
}
puts $report "spares used [llength $used]"
close $report
eco_note "[llength $used] spares joined"
write_db $::env(ECO_OUTPUT)

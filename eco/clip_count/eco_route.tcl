# Legalization and incremental routing of the patch

# This follows the timing ECO's route step with one change. That step gives
# its trunk clearance rule to every rerouted net whose pins' bounding box
# comes within 2 um of the trunk, which here is several hundred nets around
# the trunk's west spine, and the global router then stopped (GRT-0228). So
# the nets are routed under the LEF's own rules, the check after the route
# refuses any shape within the LEF's spacing of the trunk, and the nets that
# it names (ECO_CLEARANCE_NETS on a second run) take the clearance rule.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Read the routed inventory
set inventory [open $::env(ECO_INVENTORY)]
while {[gets $inventory line] >= 0} {
  if {[lindex $line 0] eq "inst"} {
    set routed_cell([lindex $line 1]) [lrange $line 2 end]
  } else {
    set routed_pins([lindex $line 1]) [lindex $line 2]
  }
}
close $inventory

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Read the nets that a route before left too close to the trunk
set clearance_names {}
if {[info exists ::env(ECO_CLEARANCE_NETS)] && [file exists $::env(ECO_CLEARANCE_NETS)]} {
  set channel [open $::env(ECO_CLEARANCE_NETS)]
  set clearance_names [split [string trim [read $channel]] \n]
  close $channel
}
set reroute [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE)}]

# Legalize the new cells with every other cell locked
# A cell that a repair swapped to a master of the same width stays where it
# is: given a free site on either side like the new cells, 298 of them moved
# in r32, which the frozen placement check refuses. A cell that a repair
# sized (only new cells may be) is legalized: locked, a new cell sized up in
# r34 overlapped its neighbour (DPL-0033).
proc same_width {was inst} {
  return [expr {[[[ord::get_db] findMaster $was] getWidth] == [[$inst getMaster] getWidth]}]
}
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists routed_cell($name)] && [lrange $routed_cell($name) 1 end] eq [lrange [cell_state $inst] 1 end] &&
      [same_width [lindex $routed_cell($name) 0] $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
set padded [lmap inst $changed {sta::find_instance [$inst getName]}]
if {[llength $padded]} {
  set_placement_padding -instances $padded -left 1 -right 1
}
detailed_placement
if {[llength $padded]} {
  set_placement_padding -instances $padded -left 0 -right 0
}
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Destroy the wires of the nets whose pins or cells changed
# A cell that only changed threshold voltage keeps its width, its pin shapes
# and its wires.
array set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists routed_cell($name)]} {
    set moved($name) 1
  } elseif {$routed_cell($name) ne [cell_state $inst]} {
    set was [[ord::get_db] findMaster [lindex $routed_cell($name) 0]]
    if {[lrange $routed_cell($name) 1 end] ne [lrange [cell_state $inst] 1 end] ||
        [$was getWidth] != [[$inst getMaster] getWidth]} {
      set moved($name) 1
    }
  }
}
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $reroute} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  set hit [expr {![info exists routed_pins([$net getName])] || $routed_pins([$net getName]) ne $pins}]
  foreach iterm [$net getITerms] {
    if {[info exists moved([[$iterm getInst] getName])]} {
      set hit 1
    }
  }
  if {$hit} {
    lappend touched $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
eco_note "[llength $changed] new or changed cells, [array size moved] placed, [llength $touched] nets lose their wires"

# Keep the trunk's wires and their signatures
set held {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk_rule"} {
    if {$net in $touched} {
      error "trunk net [$net getName] lost its wire"
    }
    lappend held $net
  }
}
set held_signature [lmap net $held {wire_signature $net}]
set trunk [trunk_shapes $held]

# Give the clearance rule to the nets that a route before left too close
# On M6 and M7 the rule spaces a net by the LEF's spacing beside the trunk's
# width plus the 0.032 um that the router does not see, as the timing ECO's
# route step has it, and the other layers keep the LEF's rules. Every routing
# layer needs an entry: the router's write-back crashed in
# dbWireEncoder::newPath on a rule that had only M2 to M7. On a second route
# (ECO_REROUTE) only these nets lose their wires, because a route of every
# changed net again left other nets too close (r31).
set cleared {}
if {[llength $clearance_names]} {
  set rule [$block findNonDefaultRule eco_clip_count_clearance]
  if {$rule eq "NULL"} {
    set rule [odb::dbTechNonDefaultRule_create $block eco_clip_count_clearance]
    set trunk_rule [$block findNonDefaultRule clock_trunk_rule]
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set layer_rule [odb::dbTechLayerRule_create $rule $layer]
      $layer_rule setWidth [$layer getWidth]
      set spacing [$layer getSpacing]
      set wide [$trunk_rule getLayerRule $layer]
      if {$wide ne "NULL" && [$wide getWidth] > [$layer getWidth]} {
        set spacing [expr {[$layer getSpacing [$wide getWidth] 0] + ([$wide getWidth] - [$layer getWidth]) / 2}]
      }
      $layer_rule setSpacing $spacing
    }
  }
  foreach name $clearance_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name to clear from the trunk"
    }
    $net setNonDefaultRule $rule
    if {$reroute && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend cleared $net
  }
  eco_note "[llength $cleared] nets take the clearance rule"
}

# Route
# Detailed routing can stop with DRT-1231 on a pin of a net that was not
# touched. The wires of each net it names are then destroyed and the router
# runs again, up to four times.
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PBS_ROOT)/flow/route_layers.tcl
pin_access
global_route -congestion_iterations 30 -congestion_report_file $::eco_dir/[file rootname [file tail $::env(ECO_OUTPUT)]]_congestion.rpt
eco_note "global route done"
set label [file rootname [file tail $::env(ECO_OUTPUT)]]
proc route_block {block label pass} {
  for {set attempt 1} {1} {incr attempt} {
    set log $::eco_dir/${label}_${pass}_$attempt.log
    set command [list detailed_route -output_drc $::eco_dir/${label}_drc.rpt \
      -output_maze $::eco_dir/${label}_maze.log -droute_end_iter 64 -verbose 1]
    if {![catch {tee -file $log $command} message]} {
      break
    }
    set channel [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$attempt >= 4 || ![llength $pins]} {
      write_db $::eco_dir/$label-failed.odb
      error "detailed routing stopped: $message"
    }
    foreach {match pin} $pins {
      regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
      set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
      eco_note "DRT-1231 on $pin, destroying the wires of [$net getName]"
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [expr {![catch {eco_check_routing $::eco_dir/${label}_drc.rpt} message]}]
}

# Signal nets at the router's markers
proc marked_nets {block report} {
  set nets {}
  set channel [open $report]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && $net ni $nets} {
      set rule [$net getNonDefaultRule]
      if {$rule eq "NULL" || [$rule getName] ne "clock_trunk_rule"} {
        lappend nets $net
      }
    }
  }
  close $channel
  return $nets
}

# Route, and route the nets at the router's markers again where it stalls
# The second route of r32, after the repairs, stalled at 96 markers beside
# the new cells for 57 iterations.
set routed [route_block $block $label detailed]
if {!$routed} {
  set nets [marked_nets $block $::eco_dir/${label}_drc.rpt]
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  eco_note "wires of [llength $nets] nets at the router's markers destroyed"
  global_route -congestion_iterations 30 -congestion_report_file $::eco_dir/${label}_congestion_markers.rpt
  set routed [route_block $block $label markers]
}
if {!$routed} {
  write_db $::eco_dir/$label-failed.odb
  eco_check_routing $::eco_dir/${label}_drc.rpt
}

# Refuse a changed trunk, and a shape too close to the trunk
eco_check_held $held $held_signature
set close [nets_too_close $block $trunk]
if {[llength $close]} {
  set channel [open $::eco_dir/${label}_close.txt w]
  puts $channel [join [lmap net $close {$net getName}] \n]
  close $channel
  write_db $::eco_dir/$label-failed.odb
  error "[llength $close] nets routed within the LEF's spacing of the trunk, listed in ${label}_close.txt"
}
eco_note "no routed shape within the LEF's spacing of the trunk"
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "eco_clip_count_clearance"} {
    $net setNonDefaultRule NULL
  }
}

global_connect
write_db $::env(ECO_OUTPUT)
eco_note "wrote [file tail $::env(ECO_OUTPUT)]"

# Legalization and incremental routing

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Space a rerouted trunk from its real edge
# The router reads a kept wire at its layer's width, so around the kept trunk
# it measures the rule's spacing from an outline 0.032 um inside each edge. At
# the rule's 0.072 um it put rerouted neighbours 0.064 um from the real edge,
# which sign-off marks (r12 to r15). Where the trunk itself must be routed
# again, the rule therefore gets half the extra width on top for this route,
# 0.104 um on M6 and M7. The flow's own route keeps the LEF's value, because
# the trunk is routed there with its width, and at 0.104 um the global router
# took the trunk down to M3 to M5, 73 ps slower to its far tap (r17).
proc widen_trunk_spacing {block} {
  set trunk_rule [$block findNonDefaultRule clock_trunk_rule]
  foreach layer [[ord::get_db_tech] getLayers] {
    set rule [expr {[$layer getType] eq "ROUTING" ? [$trunk_rule getLayerRule $layer] : "NULL"}]
    if {$rule ne "NULL" && [$rule getWidth] > [$layer getWidth]} {
      $rule setSpacing [expr {[$layer getSpacing [$rule getWidth] 0] + ([$rule getWidth] - [$layer getWidth]) / 2}]
      eco_note "trunk rule on [$layer getName]: spacing [$rule getSpacing] for width [$rule getWidth] (dbu)"
    }
  }
}

# Hold the kept trunk
# The detailed router rips up and reroutes kept wires in its search and
# repair, the trunk's too, whatever their wire type. In r19, with the rule's
# spacing widened for the route, it took 18 um of the trunk's M6 out and left
# the north-east tap open. Each kept trunk net is made special for the route,
# with its drawn shapes copied as special wires, and its own wire is compared
# after the route (eco_check_held), which is what refuses a changed trunk.
#
# What the hold does for the router is not shown. It is made after pin
# access, when the router has already read the design, and later tries on
# r20's 3_hold.odb found no effect from anything added at that point: a copy
# grown by 0.040 um, and routing obstructions grown by 0.040 and 0.072 um
# around the trunk's wide shapes, all left the route as it was, with a via pad
# inside the larger obstruction and no violation reported. Made special before
# pin access, the nets stopped it (a crash in dbITerm::setAccessPoint), and
# before the router's own pin access they stopped its write-back (DRT-0300).
# The trunk came through r20 unchanged most likely because its rule is no
# longer widened for the route, so that no violation involves it (see
# runs/r20_make_signoff.rst).
proc hold_nets {nets} {
  foreach net $nets {
    set swire [odb::dbSWire_create $net ROUTED]
    set count 0
    foreach shape [wire_shapes $net] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        lassign $shape kind layer xl yl xh yh
        odb::dbSBox_create $swire $layer $xl $yl $xh $yh STRIPE
      }
      incr count
    }
    $net setSpecial
    eco_note "holding [$net getName]: $count shapes as special wires"
  }
}

proc release_nets {nets} {
  foreach net $nets {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}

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

# Lock the untouched cells
# Only new, resized and moved cells are legalized, so the routed wires of
# every other cell stay valid.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[info exists routed_cell($name)] && $routed_cell($name) eq $now} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
eco_note "[llength $changed] new or changed cells, [llength $locked] locked"

source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PBS_ROOT)/flow/route_layers.tcl

# Legalize the new and changed cells
# Each new or changed cell keeps a free site on either side. Packed against
# their neighbours with no gap, the second round's hold buffers left pins
# without access (DRT-1231) and M2 shorts at their pins that the router did not
# clear even with every data net routed again (r11). A metal-only change has
# no such cell and keeps its fill, so it skips legalization.
set metal_only [expr {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY) == 1}]
if {$metal_only && [llength $changed]} {
  error "a metal-only change found [llength $changed] new or changed cells, such as [[lindex $changed 0] getName]"
}
if {!$metal_only} {
  set padded [lmap inst $changed {sta::find_instance [$inst getName]}]
  if {[llength $padded]} {
    set_placement_padding -instances $padded -left 1 -right 1
  }
  detailed_placement
  if {[llength $padded]} {
    set_placement_padding -instances $padded -left 0 -right 0
  }
  check_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Count the cells that legalization placed
array set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![info exists routed_cell($name)] || $routed_cell($name) ne $now} {
    set moved($name) 1
  }
}

# Find the nets to route again
# A net is routed again where its pins changed, or where a cell on it was
# added, resized or moved by legalization. Every other wire stays, the clock
# nets' above all, because the repairs were timed on their extracted wires.
proc touched_nets {block} {
  upvar routed_pins routed_pins moved moved
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    set touched [expr {![info exists routed_pins([$net getName])] || $routed_pins([$net getName]) ne $pins}]
    foreach iterm [$net getITerms] {
      if {[info exists moved([[$iterm getInst] getName])]} {
        set touched 1
      }
    }
    if {$touched} {
      lappend nets $net
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

set touched [touched_nets $block]
set rerouted [destroy_wires $touched]
eco_note "[array size moved] cells moved or new, wires of $rerouted nets destroyed"

# Hold the trunk nets that keep their wires, and widen the rule for any other
set held {}
foreach net [$block getNets] {
  set ndr [$net getNonDefaultRule]
  if {$ndr eq "NULL" || [$ndr getName] ne "clock_trunk_rule"} {
    continue
  }
  if {$net in $touched} {
    widen_trunk_spacing $block
  } else {
    lappend held $net
  }
}
set held_signature [lmap net $held {wire_signature $net}]

# Keep rerouted wires clear of the kept trunk
# The router reads the kept trunk at the layer's width, 0.032 um inside its
# real edge on M6 and M7, and in r20 it put a via pad 0.064 um from that edge,
# where the LEF asks 0.072 um. A net routed again near the trunk therefore
# gets a rule for the route that spaces it on those layers by the LEF's
# spacing beside the trunk's width plus the 0.032 um that the router does not
# see, 0.104 um from the thin outline. Given to all 278 rerouted nets of the
# first round, the rule cost the ECO's setup at SS 11 ps (-17.2 against -6.0
# ps on the same repairs of r20's database), so only the nets whose pins'
# bounding box comes within 2 um of a wide trunk shape get it before the
# route, and a net that the route still leaves too close stops the step.
proc clearance_rule {block} {
  set clearance_rule [$block findNonDefaultRule eco_trunk_clearance]
  if {$clearance_rule ne "NULL"} {
    return $clearance_rule
  }
  set clearance_rule [odb::dbTechNonDefaultRule_create $block eco_trunk_clearance]
  set trunk_rule [$block findNonDefaultRule clock_trunk_rule]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set rule [odb::dbTechLayerRule_create $clearance_rule $layer]
    $rule setWidth [$layer getWidth]
    set spacing [$layer getSpacing]
    set wide [$trunk_rule getLayerRule $layer]
    if {$wide ne "NULL" && [$wide getWidth] > [$layer getWidth]} {
      set spacing [expr {[$layer getSpacing [$wide getWidth] 0] + ([$wide getWidth] - [$layer getWidth]) / 2}]
    }
    $rule setSpacing $spacing
  }
  return $clearance_rule
}

# Nets whose pins' bounding box comes within a distance of a trunk shape
proc nets_near_trunk {nets trunk distance} {
  set near {}
  foreach net $nets {
    set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    if {![llength $boxes]} {
      continue
    }
    set xl [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set yl [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set xh [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set yh [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    foreach shape $trunk {
      if {[box_gap $xl $yl $xh $yh {*}[lrange $shape 1 4]] <= $distance} {
        lappend near $net
        break
      }
    }
  }
  return $near
}

set trunk [trunk_shapes $held]
set cleared {}
foreach net [nets_near_trunk $touched $trunk [expr {2 * [$block getDbUnitsPerMicron]}]] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    $net setNonDefaultRule [clearance_rule $block]
    lappend cleared $net
  }
}
eco_note "[llength $cleared] of [llength $touched] rerouted nets near the trunk spaced from it for the route"

# Route from new guides
# Nets made by the repair sessions have no guides, which an incremental global
# route in a new session does not give them, so global routing runs in full.
# Detailed routing can stop with DRT-1231 on the pin of a net that was not
# touched. The wires of each net it names are then destroyed, and the router
# runs again, up to four times.
pin_access
global_route -congestion_iterations 30 -congestion_report_file $::eco_dir/congestion.rpt
eco_note "global route done"

# The nets are held only now: pin access (pin_access) crashes on a special
# net's pins when it writes their access points (r19's database, from the
# .odb), and the global router must still see the kept trunk as a routed net.
hold_nets $held

proc route_block {block label} {
  for {set attempt 1} {1} {incr attempt} {
    set log $::eco_dir/detailed_route_${label}_$attempt.log
    set command [list detailed_route -output_drc $::eco_dir/route_drc.rpt \
      -output_maze $::eco_dir/maze.log -droute_end_iter 64 -verbose 1]
    if {![catch {tee -file $log $command} message]} {
      break
    }
    set channel [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$attempt >= 4 || ![llength $pins]} {
      eco_note "detailed routing stopped: $message"
      return 0
    }
    foreach {match pin} $pins {
      regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
      set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
      eco_note "DRT-1231 on $pin, destroying the wires of [$net getName]"
      destroy_wires [list $net]
    }
  }
  if {[catch {eco_check_routing $::eco_dir/route_drc.rpt} message]} {
    eco_note "detailed routing left the block unfinished: $message"
    return 0
  }
  return 1
}

# Route the data nets again where the kept wires stop the router
# Kept wires beside rerouted ones can leave shorts that the router does not
# clear. Every signal wire but the clock nets' is then destroyed, so the
# clock arrivals that the repairs were timed on stay as they were.
proc marked_nets {block report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set channel [open $report]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && $name ni {clock_trunk clock_trunk_east} && ![$net isSpecial] &&
        [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
      lappend nets $net
    }
  }
  close $channel
  return $nets
}

# Route the nets at the router's own markers again before anything wider
set routed [route_block $block changed]
if {!$routed} {
  set nets [marked_nets $block $::eco_dir/route_drc.rpt]
  eco_note "wires of [destroy_wires $nets] nets at the router's markers destroyed"
  if {[llength $nets]} {
    global_route -congestion_iterations 30 -congestion_report_file $::eco_dir/congestion_markers.rpt
    set routed [route_block $block markers]
  }
}
if {!$routed} {
  set data_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      lappend data_nets $net
    }
  }
  eco_note "wires of [destroy_wires $data_nets] data nets destroyed, clock wires kept"
  global_route -congestion_iterations 30 -congestion_report_file $::eco_dir/congestion_data.rpt
  if {![route_block $block data]} {
    write_db [file rootname $::env(ECO_OUTPUT)]-failed.odb
    error "detailed routing failed with the clock wires kept"
  }
}
eco_note "detailed route done"

# Refuse a net that the route left too close to the trunk
# The router does not take a rule set after pin access in the same session:
# routed again with the rule there, r20's clknet_0_clock_tap_se_net came back
# 0.064 um from the trunk twice. Such a net stops the step, so that the
# second round falls back to the first and the first stops the ECO.
set close [nets_too_close $block $trunk]
if {[llength $close]} {
  write_db [file rootname $::env(ECO_OUTPUT)]-failed.odb
  error "[llength $close] nets routed within the LEF's spacing of the trunk: [lmap net $close {$net getName}]"
}
eco_note "no routed shape within the LEF's spacing of the trunk"
foreach net $cleared {
  $net setNonDefaultRule NULL
}

# Give the held trunk back its own wire, and refuse any change to it
release_nets $held
if {[catch {eco_check_held $held $held_signature} message]} {
  write_db [file rootname $::env(ECO_OUTPUT)]-failed.odb
  error $message
}

global_connect
write_db $::env(ECO_OUTPUT)
eco_note "wrote [file tail $::env(ECO_OUTPUT)]"

# Legalization and incremental routing

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Read the routed inventory
set inventory [open $::eco_dir/inventory.txt]
while {[gets $inventory line] >= 0} {
  if {[lindex $line 0] eq "inst"} {
    set routed_cell([lindex $line 1]) [lrange $line 2 end]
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
detailed_placement
check_placement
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

# Route every signal net again from new guides
# Nets made by the repair sessions have no guides, which an incremental global
# route in a new session does not give them. Kept wires next to rerouted ones
# left shorts against the trunk that the router did not clear, so every signal
# wire is destroyed and the block is routed as the flow routes it.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
eco_note "[array size moved] cells moved or new, wires of $rerouted nets destroyed"

# Detailed routing can stop with DRT-1231 on the pin of a net that was not
# touched. The wires of each net it names are then destroyed, and the router
# runs again, up to four times.
pin_access
global_route -congestion_iterations 30 -congestion_report_file $::eco_dir/congestion.rpt
eco_note "global route done"
for {set attempt 1} {1} {incr attempt} {
  set log $::eco_dir/detailed_route_$attempt.log
  set command [list detailed_route -output_drc $::eco_dir/route_drc.rpt \
    -output_maze $::eco_dir/maze.log -droute_end_iter 64 -verbose 1]
  if {![catch {tee -file $log $command} message]} {
    break
  }
  set channel [open $log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {$attempt >= 4 || ![llength $pins]} {
    error "detailed routing failed: $message"
  }
  foreach {match pin} $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    eco_note "DRT-1231 on $pin, destroying the wires of [$net getName]"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
eco_note "detailed route done"

# Keep a failed result for inspection
if {[catch {eco_check_routing $::eco_dir/route_drc.rpt} message]} {
  write_db [file rootname $::env(ECO_OUTPUT)]-failed.odb
  error $message
}

global_connect
write_db $::env(ECO_OUTPUT)
eco_note "wrote [file tail $::env(ECO_OUTPUT)]"

# Placed design checks for CI

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Refuse patterns that match nothing
# OpenSTA only warns when a name in the constraints matches no object, so each
# pattern of every get_* query is looked up alone and recorded when empty.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set flags [lrange $args 0 end-1]
    if {[llength $args] && ![string match -* [lindex $args end]] && [lsearch -glob $flags -of_objects] < 0} {
      foreach pattern [lindex $args end] {
        if {![llength [::checked_QUERY -quiet {*}[lsearch -all -inline -not $flags -quiet] $pattern]]} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
    }
    return [::checked_QUERY {*}$args]
  }]
}

# Load the placed database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "checking [file tail $::env(CHECK_ODB)]: [llength [$block getInsts]] instances"

# Read each mode's constraints
# Every mode is read in a session of its own, so the make target calls this
# script once a mode.
set sdc $::env(CHECK_SDC)
puts "constraints: $sdc"
read_sdc $sdc
foreach miss $::unmatched {
  fail "$sdc: $miss matches nothing"
}
puts "unmatched patterns: [llength $::unmatched]"

# Check constraints and endpoints
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift every register behind a gate would read as unclocked. The ports named
# in CHECK_FREE_PORTS lose their case analysis for this check alone.
foreach port [split [expr {[info exists ::env(CHECK_FREE_PORTS)] ? $::env(CHECK_FREE_PORTS) : ""}]] {
  if {$port ne ""} {
    unset_case_analysis [get_ports $port]
    set_input_delay -clock [lindex [all_clocks] 0] 0 [get_ports $port]
    puts "case analysis lifted on $port"
  }
}
estimate_parasitics -placement
# Spare flip-flops have their clock pins tied, so they read as unclocked; the
# spare prefix alone is left out of the problems.
set spare_prefix [expr {[info exists ::env(PBS_SPARES)] && $::env(PBS_SPARES) == 1 ? $::env(PBS_SPARE_PREFIX) : ""}]
set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
set spare_objects 0
set counted 0
foreach problem $problems {
  set objects {}
  foreach object [lrange $problem 1 end] {
    if {$spare_prefix ne "" && [string match ${spare_prefix}* $object]} {
      incr spare_objects
    } else {
      lappend objects $object
    }
  }
  if {[llength $objects]} {
    fail "[lindex $problem 0] ([llength $objects]: [lrange $objects 0 4])"
    incr counted
  }
}
puts "check_setup problems: $counted, spare pins left out: $spare_objects"
set unconstrained [sta::check_timing_cmd 0 0 0 0 1 0 0]
puts "unconstrained endpoints: [llength [lrange [lindex $unconstrained 0] 1 end]]"

# Check the macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set track [expr {round(0.048 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {![$inst isFixed]} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is oriented [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {$y % $track} {
    fail "macro $name has its M4 pins off track"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "macros checked: [llength $macros]"

# Check the supplies
source $::env(PBS_ROOT)/flow/upper_rc.tcl
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$floating > 5} {
  fail "[expr {$floating - 5}] more supply pins are unconnected"
}
puts "unconnected supply pins: $floating"

# Check the grid
# Cells from global placement do not sit on the rails yet, so every cell
# that is not fixed is taken out of the placement in this session first. The
# grid is then judged against the macros, taps and end caps.
if {[info exists ::env(CHECK_GRID)] && $::env(CHECK_GRID)} {
  set lifted 0
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && [$inst isPlaced]} {
      $inst setPlacementStatus UNPLACED
      incr lifted
    }
  }
  puts "cells taken out for the grid check: $lifted"
  foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
      fail "supply net $net is missing"
      continue
    }
    if {[catch {check_power_grid -net $net} result]} {
      fail "check_power_grid on $net: $result"
    } else {
      puts "power grid $net connected"
    }
  }
}

if {$failures} {
  puts "CI CHECKS FAILED: $failures problems in [file tail $sdc]"
  exit 1
}
puts "CI CHECKS PASSED for [file tail $sdc]"

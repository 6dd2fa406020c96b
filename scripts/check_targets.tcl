# Cell mix and utilization targets

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set results_dir build/flow/results/asap7/pbs/base
set placed_odb [setting CHECK_ODB $results_dir/3_place.odb]
set floorplan_odb [setting FLOORPLAN_ODB $results_dir/2_floorplan.odb]
set slvt_limit [setting SLVT_LIMIT_PCT 28]
set hold_limit [setting HOLD_LIMIT_PCT 10]
set utilization_target [setting UTILIZATION_TARGET_PCT 52]
set utilization_tolerance [setting UTILIZATION_TOLERANCE_PCT 1]

set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc verdict {passed} {
  return [expr {$passed ? "PASS" : "FAIL"}]
}

# Sum cell counts and areas of one database
# Taps, fill and decap are known by their LEF class and, because the kit's
# decap cells are class CORE, also by name. Tie cells count as standard
# cells for area but not in the threshold-voltage mix.
proc measure {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$path holds no block"
  }
  set block [$chip getBlock]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set figures [dict create \
    core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}] \
    cells 0 cell_area 0.0 logic_cells 0 slvt_cells 0 \
    hold_cells 0 hold_area 0.0 tap_cells 0 tap_area 0.0 \
    macros 0 macro_area 0.0 fill_cells 0]

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
      dict incr figures macros
      dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
    } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
      dict incr figures tap_cells
      dict set figures tap_area [expr {[dict get $figures tap_area] + $area}]
    } elseif {$type in {CORE_SPACER CORE_ANTENNACELL} || [string match FILL* $name] || [string match DECAP* $name]} {
      dict incr figures fill_cells
    } else {
      dict incr figures cells
      dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
      if {$type ni {CORE_TIEHIGH CORE_TIELOW} && ![string match TIE* $name]} {
        dict incr figures logic_cells
        if {[string match *_SL $name]} {
          dict incr figures slvt_cells
        }
      }
      if {[string match hold* [$inst getName]]} {
        dict incr figures hold_cells
        dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
      }
    }
  }

  if {[dict get $figures core_area] <= 0.0} {
    error "$path has no core area"
  }
  if {[dict get $figures logic_cells] == 0} {
    error "no standard cells found in $path"
  }
  return $figures
}

proc utilization {figures} {
  return [expr {100.0 * ([dict get $figures cell_area] + [dict get $figures tap_area] + [dict get $figures macro_area]) / [dict get $figures core_area]}]
}

# Read the placed database
puts "reading $placed_odb"
if {[catch {measure $placed_odb} placed]} {
  fail $placed
  puts "slvt_share_pct unknown limit $slvt_limit FAIL"
  puts "hold_buffer_area_pct unknown limit $hold_limit FAIL"
  puts "utilization_pct unknown FAIL"
} else {
  puts [format "cells %d (logic %d), cell area %.1f um2, taps %d of %.1f um2, macros %d of %.1f um2, core %.1f um2" \
    [dict get $placed cells] [dict get $placed logic_cells] [dict get $placed cell_area] [dict get $placed tap_cells] \
    [dict get $placed tap_area] [dict get $placed macros] [dict get $placed macro_area] [dict get $placed core_area]]

  # Check the SLVT share by count
  set slvt_share [expr {100.0 * [dict get $placed slvt_cells] / [dict get $placed logic_cells]}]
  set passed [expr {$slvt_share <= $slvt_limit}]
  puts [format "slvt_share_pct %.1f limit %s %s" $slvt_share $slvt_limit [verdict $passed]]
  if {!$passed} {
    fail [format "%d of %d cells are SLVT" [dict get $placed slvt_cells] [dict get $placed logic_cells]]
  }

  # Check the hold buffer area
  # The limit is strict, so a limit of 0 can never pass.
  set hold_share [expr {100.0 * [dict get $placed hold_area] / [dict get $placed cell_area]}]
  set passed [expr {$hold_share < $hold_limit}]
  puts [format "hold_buffer_area_pct %.2f limit %s %s" $hold_share $hold_limit [verdict $passed]]
  puts [format "hold buffers %d of %.1f um2" [dict get $placed hold_cells] [dict get $placed hold_area]]
  if {!$passed} {
    fail [format "hold buffers take %.2f%% of the cell area" $hold_share]
  }

  # Report utilization
  puts [format "utilization_pct %.1f at [file tail $placed_odb]" [utilization $placed]]
}

# Check the starting utilization on the floorplan
puts "reading $floorplan_odb"
if {[catch {measure $floorplan_odb} floorplan]} {
  fail $floorplan
  puts "floorplan_utilization_pct unknown target $utilization_target FAIL"
} else {
  puts [format "cells %d, cell area %.1f um2, taps %d of %.1f um2, macros %d of %.1f um2, core %.1f um2" \
    [dict get $floorplan cells] [dict get $floorplan cell_area] [dict get $floorplan tap_cells] [dict get $floorplan tap_area] \
    [dict get $floorplan macros] [dict get $floorplan macro_area] [dict get $floorplan core_area]]
  set floorplan_utilization [utilization $floorplan]
  set passed [expr {abs($floorplan_utilization - $utilization_target) <= $utilization_tolerance}]
  puts [format "floorplan_utilization_pct %.1f target %s tolerance %s %s" \
    $floorplan_utilization $utilization_target $utilization_tolerance [verdict $passed]]
  if {!$passed} {
    fail [format "floorplan utilization %.1f%% is not within %s points of %s%%" \
      $floorplan_utilization $utilization_tolerance $utilization_target]
  }
}

# Check that both databases are of one build
# A floorplan of another build would give its own utilization and pass.
if {[dict exists $placed macros] && [dict exists $floorplan macros]} {
  foreach figure {macros core_area} {
    if {abs([dict get $placed $figure] - [dict get $floorplan $figure]) > 0.01} {
      fail "the databases differ in $figure: [dict get $placed $figure] placed, [dict get $floorplan $figure] at floorplan"
    }
  }
}

if {$failures} {
  puts "TARGET CHECK FAILED: $failures problems"
  exit 1
}
puts "TARGET CHECK PASSED"

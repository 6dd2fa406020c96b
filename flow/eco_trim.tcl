# Skew schedule trim on the final routed database

eco_load $::env(ECO_INPUT) SS func $::env(ECO_SPEF)
source $::env(PBS_ROOT)/flow/eco_schedule.tcl
set block [ord::get_db_block]
eco_report_slack setup "func SS before trim"
eco_report_slack hold "func SS before trim"

# Swap threshold voltages on each macro clock pin's feed
# The early buffer and the delay cells in front of it each drive one pin, and
# their R, L and SL versions share one footprint, so a swap moves the pin by a
# few ps and leaves every wire in place. Each pin's own cells are chosen with
# the others fixed, and a second pass takes up the load that the first pass
# changed on the shared clock nets.

# Aim of one pin
# A window read clock (a row early of the mean that may not land late)
# launches the read-merge-write loop, whose setup gains all that the read
# clock lands early. The same move costs the read address's setup at SS and
# the read data's hold at FF, where the ECO experiment on r20's routed
# database (runs/r20_make_signoff.rst) read over 450 ps and at least 114 ps;
# a swap that moved one read clock 4.7 ps at SS moved it 1.2 ps at FF. At the
# window's centre the loop of pass 0, path 0 still missed by 0.6 ps there,
# and with this aim the judge after the swaps read +2.5 ps on the same routed
# database. These pins therefore aim 1 ps inside the window's early bound,
# which stays 3 ps inside the clock report's limit of 15 ps, or at the
# window's centre where a write clock that landed early has left less than
# 2 ps of it. Every other pin aims at its window's centre. Only the trim aims
# early: it swaps cells on routed wires, where the pin moves no further
# before sign-off, while the clock stage's fit has repairs and a reroute
# after it.
set ::trim_early_margin 1.0
proc trim_aim {offset goal early late} {
  if {$late == 0 && $offset < 0} {
    return [expr {$goal - $early + min($::trim_early_margin, $early / 2.0)}]
  }
  return ""
}

set mean [register_mean]
eco_note [format "register mean %.1f ps" $mean]
for {set pass 1} {$pass <= 2} {incr pass} {
  set outside 0
  set swapped 0
  foreach iterm [macro_clock_pins] {
    lassign [pin_feed $iterm $mean] label offset goal early late cells before start
    set error [fit_masters $iterm $goal $early $late $cells \
      [lmap master $before {vt_versions $master}] [trim_aim $offset $goal $early $late]]
    set after [lmap cell $cells {[$cell getMaster] getName}]
    foreach old $before new $after {
      incr swapped [expr {$old ne $new}]
    }
    if {$error < -$early || $error > $late} {
      incr outside
    }
    if {$pass == 2 || $before ne $after} {
      eco_note [format "trim %d %-56s intent %+4.0f ps, goal %+6.1f ps (-%.1f/+%.1f), error %+6.1f ps to %+6.1f ps, %s" \
        $pass $label $offset [expr {$goal - $mean}] $early $late $start $error [join $after " "]]
    }
  }
  eco_note "trim pass $pass: $swapped cells swapped, $outside macro clock pins outside their window"
}

# Check the result
set cells [llength [$block getInsts]]
set slvt 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
eco_note [format "SLVT %d of %d cells (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
eco_report_slack setup "func SS after trim"
eco_report_slack hold "func SS after trim"
if {$outside} {
  eco_note "$outside macro clock pins stay outside their window, for the clock report to judge"
}
write_db $::env(ECO_OUTPUT)

# Refit of the macro clock pins that the routes moved out of reach
# The clock step fits each macro clock pin on the parasitics of the routes
# before the ECO, and the ECO's routes then change the wires that it timed.
# In the three-pass derivative's r41 the write clock of path 0's lookahead
# bank 2 was fitted 4.5 ps early of its intent with a lone BUFx8 at RVT; the
# first round's route shortened the tap net's wire to that buffer, whose input
# then arrived 8.5 ps sooner with a sharper edge, and the pin landed 18.9 ps
# early, where the trim's threshold-voltage swaps had nothing slower
# (runs/r41_3pass.rst). This step times the chosen round on its own
# extraction. A pin that no threshold-voltage choice of its own cells brings
# into its window gets the clock step's fit again (delay cells in front of its
# early buffer, or a level up the tree), and the routing step after it routes
# only the nets of those cells. Every other pin's cells are left as they were,
# so that the route sees no other change, and the trim after the route aims
# every pin as before.

eco_load $::env(ECO_INPUT) SS func $::env(ECO_SPEF)
source $::env(PBS_ROOT)/flow/eco_schedule.tcl
set block [ord::get_db_block]
set ::delay_cell BUFx2_ASAP7_75t_L
set ::delay_prefix clock_delay_refit_
set ::eco_added 0
set ::eco_removed 0

set mean [register_mean]
eco_note [format "register mean %.1f ps" $mean]
set refit 0
set outside 0
foreach iterm [macro_clock_pins] {
  lassign [pin_feed $iterm $mean] label offset goal early late cells before start
  set error [fit_masters $iterm $goal $early $late $cells [lmap master $before {vt_versions $master}]]
  foreach cell $cells master $before {
    if {[[$cell getMaster] getName] ne $master} {
      $cell swapMaster [[ord::get_db] findMaster $master]
    }
  }
  if {$error >= -$early && $error <= $late} {
    continue
  }
  set ::fit_offset $offset
  set error [fit_pin $iterm $goal $early $late]
  incr refit
  if {$error < -$early || $error > $late} {
    incr outside
  }
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  set after [concat [list $buffer] [delay_chain [$buffer findITerm A]]]
  eco_note [format "refit %-56s intent %+4.0f ps, goal %+6.1f ps (-%.1f/+%.1f), error %+6.1f ps to %+6.1f ps, %s" \
    $label $offset [expr {$goal - $mean}] $early $late $start $error \
    [join [lmap cell $after {[$cell getMaster] getName}] " "]]
}
eco_note "refit $refit macro clock pins, delay cells added $::eco_added, removed $::eco_removed, $outside still outside their window"
eco_report_slack setup "func SS after refit"
eco_report_slack hold "func SS after refit"
set channel [open $::env(ECO_REFIT_COUNT) w]
puts $channel $refit
close $channel
write_db $::env(ECO_OUTPUT)

# Tap and end cells

# Cut the rows around every macro
# Rows stop one halo short of each macro, so the short rows in the channels
# and beside the row ends get their own end caps and taps.
set tap_master TAPCELL_ASAP7_75t_L
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Report the shortest rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set widths {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend widths [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
}
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr taps
  }
}
puts "rows [llength $widths], shortest [format %.2f [tcl::mathfunc::min {*}$widths]] um, tap and end cells $taps"

# Hold repair

set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set margin $::env(ECO_HOLD_MARGIN)
eco_load $::env(ECO_INPUT) $corner $mode $::env(ECO_SPEF)
set cells [eco_cell_count]
eco_report_slack hold "$mode $corner before repair" $margin
eco_report_slack setup "$mode $corner before repair"

# Repair hold
# The new cells' nets carry no extracted parasitics, and they lie within a few
# microns of their loads, so the margin covers them and the rerouted nets.
repair_timing -hold -hold_margin $margin -max_buffer_percent 5 -verbose

lassign [eco_report_slack hold "$mode $corner after repair" $margin] worst failing
eco_report_slack setup "$mode $corner after repair"
eco_note "cells added [expr {[eco_cell_count] - $cells}]"

# Report hold buffer area
set hold_area 0.0
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
eco_note [format "hold buffers %.1f um2 of %.1f um2 cell area (%.2f%%)" $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
if {$hold_area > 0.1 * $cell_area} {
  error "hold buffers take over 10% of the cell area"
}
if {$worst < 0.0} {
  error [format "hold at $corner in $mode mode still fails by %.1f ps" $worst]
}
write_db $::env(ECO_OUTPUT)

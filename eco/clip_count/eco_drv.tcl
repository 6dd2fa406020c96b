# Slew, capacitance and fanout repair

eco_load $::env(ECO_INPUT) SS func $::env(ECO_SPEF)
set start [read_start_cells $::env(ECO_CELLS)]
set cells [eco_cell_count]

# Count the slew and capacitance violations
# The fanout count crashed OpenSTA here (CheckFanouts::check), and the block
# sets no fanout limit of its own, so the sign-off run judges fanout.
proc drv_counts {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
lassign [drv_counts] slew capacitance
eco_note "before repair: $slew slew and $capacitance capacitance violations"

# Repair with the flow's margins
# Sizing is asked to keep each cell's footprint, which ASAP7's Liberty does
# not give. r32's repair resized no cell here, and a start cell that changes
# width stops the step.
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint
eco_note "[check_start_widths $start] start cells swapped threshold voltage, none resized"

lassign [drv_counts] slew capacitance
eco_note "after repair: $slew slew and $capacitance capacitance violations"
eco_report_slack setup "func SS after repair"
eco_note "cells added [expr {[eco_cell_count] - $cells}]"
write_db $::env(ECO_OUTPUT)

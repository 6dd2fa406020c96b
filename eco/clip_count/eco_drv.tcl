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
# not give, so repair_design may still size a start cell (4 in r33's first
# try). Held as dont_touch, start cells stop it (RSZ-3006). So each start
# cell that it sized takes its own master back, and a new buffer drives its
# output net in its place; the repair then runs again with those cells held.
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint
lassign [drv_counts] slew capacitance
eco_note "after the first repair: $slew slew and $capacitance capacitance violations"
set block [ord::get_db_block]
set restored {}
foreach pair [sized_start_cells $start] {
  lassign $pair inst was
  set name [$inst getName]
  set master [$inst getMaster]
  $inst swapMaster $was
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "NULL"} {
    error "sized start cell $name drives no net"
  }
  regexp {_ASAP7_75t_[A-Z]+$} [$master getName] flavour
  lassign [inst_center $inst] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx4$flavour -net [sta::find_net [string map {\\[ [ \\] ]} [$output getName]]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${::eco_prefix}_drv_buffer_[llength $restored] -net_name ${::eco_prefix}_drv_net_[llength $restored]
  eco_note "$name kept [$was getName], which repair_design sized to [$master getName]; a BUFx4 drives its net"
  lappend restored [sta::find_instance [string map {\\[ [ \\] ]} $name]]
}
if {[llength $restored]} {
  set_dont_touch $restored
  repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint
  unset_dont_touch $restored
}
eco_note "[check_start_widths $start] start cells swapped threshold voltage, none resized"

lassign [drv_counts] slew capacitance
eco_note "after repair: $slew slew and $capacitance capacitance violations"
if {$slew || $capacitance} {
  report_check_types -max_slew -max_capacitance -violators
}
eco_report_slack setup "func SS after repair"
eco_note "cells added [expr {[eco_cell_count] - $cells}]"
write_db $::env(ECO_OUTPUT)

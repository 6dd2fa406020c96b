# Setup repair at the slow corner

# The timing ECO's own setup step may resize, remove and clone any cell. Here
# a start cell may only change its threshold voltage, which keeps its width
# and place. ASAP7's Liberty gives no cell a footprint, so
# -match_cell_footprint does not hold a start cell's width (r32 resized 109).
# The repair therefore runs twice: first with every start cell held as
# dont_touch, so that only new cells are sized and buffers are added, then
# with threshold-voltage swaps as its only move.
eco_load $::env(ECO_INPUT) SS func $::env(ECO_SPEF)
set block [ord::get_db_block]
set start [read_start_cells $::env(ECO_CELLS)]
set cells [eco_cell_count]
eco_report_slack setup "func SS before repair"
eco_report_slack hold "func SS before repair"

set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && ![is_fill $inst]} {
    lappend held [sta::find_instance [string map {\\[ [ \\] ]} [$inst getName]]]
  }
}
eco_note "[llength $held] start cells held"

# New cells sized, buffers added
set_dont_touch $held
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -sequence "sizeup,buffer" -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -verbose
unset_dont_touch $held
eco_report_slack setup "func SS after sizing new cells and buffering"

# Threshold-voltage swaps on any cell
# The swap move may still size a start cell (r34 sized 23 cells in this
# pass), so a start cell of another width then takes its own size back in
# the threshold voltage that the repair chose, and the new cells are sized
# once more with the start cells held.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -sequence "vt_swap" -skip_pin_swap \
  -skip_gate_cloning -skip_last_gasp -verbose
eco_report_slack setup "func SS after threshold-voltage swaps"
set restored 0
foreach pair [sized_start_cells $start] {
  lassign $pair inst was
  set master [$inst getMaster]
  regexp {_ASAP7_75t_[A-Z]+$} [$master getName] flavour
  regsub {_ASAP7_75t_[A-Z]+$} [$was getName] $flavour back
  set back [find_master $back]
  if {[$back getWidth] != [$was getWidth]} {
    set back $was
  }
  $inst swapMaster $back
  incr restored
}
eco_note "$restored start cells sized by the swap pass took their own size back"
if {$restored} {
  set_dont_touch $held
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -sequence "sizeup,buffer" -skip_pin_swap \
    -skip_gate_cloning -skip_buffer_removal -verbose
  unset_dont_touch $held
}
eco_report_slack setup "func SS after repair"
eco_report_slack hold "func SS after repair"

# Refuse a start cell of another width, and count the swaps
set swapped [check_start_widths $start]
eco_note "$swapped start cells swapped threshold voltage, none resized"
eco_note "cells added [expr {[eco_cell_count] - $cells}]"
write_db $::env(ECO_OUTPUT)

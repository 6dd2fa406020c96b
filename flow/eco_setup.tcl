# Setup repair at the slow corner

eco_load $::env(ECO_INPUT) SS func $::env(ECO_SPEF)
set cells [eco_cell_count]
eco_report_slack setup "func SS before repair"
eco_report_slack hold "func SS before repair"

# Repair setup
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose

eco_report_slack setup "func SS after repair"
eco_report_slack hold "func SS after repair"
eco_note "cells added [expr {[eco_cell_count] - $cells}]"
write_db $::env(ECO_OUTPUT)

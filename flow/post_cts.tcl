# Constraints and repair after the tree

# Join the macros and set the skew schedule
source $::env(PBS_ROOT)/flow/clock_schedule.tcl

# Order the scan chains by clock arrival
source $::env(PBS_ROOT)/flow/scan_reorder.tcl

# Read the constraints again
# Port budgets count from the mean register arrival, which exists only once
# the tree is built, so the delays now get their reference pins.
set ::clock_tree_built 1
source $::env(PBS_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement
global_connect

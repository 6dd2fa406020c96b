# Constraints of one mode as the block is timed

# Environment:
#   VIEWS_MODE  func or shift
#   VIEWS_LIBS  slow-corner standard-cell and macro Liberty files
#   VIEWS_ODB   routed database
#   VIEWS_SPEF  slow-corner parasitics
#   VIEWS_SDC   the mode's constraints
#   VIEWS_OUT   SDC to write
source [file join [file dirname [info script]] session.tcl]
views_require {VIEWS_MODE VIEWS_LIBS VIEWS_ODB VIEWS_SPEF VIEWS_SDC VIEWS_OUT}
views_read_block

# Read the mode with the tree built
# The port delays then count from the register nearest the mean clock
# arrival, which write_sdc keeps as a reference pin.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# Write the constraints without a date, so that a rebuild is byte-equal
puts "views: writing the $::env(VIEWS_MODE) constraints"
write_sdc -no_timestamp $::env(VIEWS_OUT)
puts "views: wrote $::env(VIEWS_OUT)"

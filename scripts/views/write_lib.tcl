# Timing view of one corner

# Environment:
#   VIEWS_CORNER  SS or FF
#   VIEWS_LIBS    that corner's standard-cell and macro Liberty files
#   VIEWS_ODB     routed database
#   VIEWS_SPEF    that corner's parasitics
#   VIEWS_SDC     functional constraints without set_driving_cell
#   VIEWS_OUT     Liberty file to write
source [file join [file dirname [info script]] session.tcl]
views_require {VIEWS_CORNER VIEWS_LIBS VIEWS_ODB VIEWS_SPEF VIEWS_SDC VIEWS_OUT}
set corner $::env(VIEWS_CORNER)

# Read one corner only
# With both corners in one session the fast view takes the slow corner's
# clock-to-output, which hides hold at the top.
views_read_block

# Time the block as built
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# Write the model
puts "views: writing the $corner timing model"
write_timing_model -library_name pbs_$corner -cell_name pbs $::env(VIEWS_OUT)
puts "views: wrote $::env(VIEWS_OUT)"

# Parasitic extraction of the routed database

read_db $::env(ECO_INPUT)

# List cells and net pins as routed
# The routing step compares the edited database with this list to find the
# cells that may move and the nets that need new wires.
set inventory [open $::env(ECO_INVENTORY) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $inventory [list inst [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [[ord::get_db_block] getNets] {
  set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  puts $inventory [list net [$net getName] $pins]
}
close $inventory
eco_note "listed [llength [[ord::get_db_block] getInsts]] cells and [llength [[ord::get_db_block] getNets]] nets"
source $::env(PBS_ROOT)/flow/extract.tcl
extract_routed $::env(ECO_SPEF)
eco_note "wrote [file tail $::env(ECO_SPEF)]"

# Spare cluster outlines

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(PBS_SPARE_PREFIX)

# Bound each cluster's cells
set boxes [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^${prefix}(c\\d+)_" [$inst getName] -> cluster]} {
    continue
  }
  set box [$inst getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $boxes $cluster]} {
    lassign [dict get $boxes $cluster] x0 y0 x1 y1
    set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set boxes $cluster $bounds
}
if {![dict size $boxes]} {
  puts "Error: no cell named ${prefix}* in $::env(SPARE_ODB)"
  exit 1
}

# Write them in um
set channel [open $::env(SPARE_BOXES) w]
dict for {cluster bounds} $boxes {
  puts $channel [lmap value $bounds {format %.3f [expr {$value / double($dbu)}]}]
}
close $channel
puts "wrote [dict size $boxes] spare cluster outlines to $::env(SPARE_BOXES)"

# Clock fence of the route: add the strips before it, remove them after
#
# RC_FENCE_MODE add reads RC_FENCE (rc_fence.py fence) and makes each strip a
# routing obstruction of ECO_INPUT; remove takes exactly those obstructions
# out of the routed database again, and fails where one is missing.

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set strips {}
set channel [open $::env(RC_FENCE)]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 5} {
    error "unparsed fence line: $line"
  }
  lappend strips $line
}
close $channel
if {![llength $strips]} {
  error "no strip in $::env(RC_FENCE)"
}

set before [llength [$block getObstructions]]
switch $::env(RC_FENCE_MODE) {
  add {
    foreach strip $strips {
      lassign $strip name xl yl xh yh
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "no layer $name"
      }
      odb::dbObstruction_create $block $layer $xl $yl $xh $yh
    }
    eco_note "[llength $strips] fence obstructions added to $before"
  }
  remove {
    set wanted [dict create]
    foreach strip $strips {
      dict incr wanted $strip
    }
    set removed 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set key [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[dict exists $wanted $key] && [dict get $wanted $key] > 0} {
        dict incr wanted $key -1
        odb::dbObstruction_destroy $obstruction
        incr removed
      }
    }
    if {$removed != [llength $strips]} {
      error "removed $removed of [llength $strips] fence obstructions"
    }
    eco_note "$removed fence obstructions removed, [llength [$block getObstructions]] left"
  }
  default {
    error "RC_FENCE_MODE is add or remove"
  }
}
write_db $::env(ECO_OUTPUT)
eco_note "wrote [file tail $::env(ECO_OUTPUT)]"

# Damaged floorplan for the check's own test

# Load the database and pick the damage
# DAMAGE is macro_and_pin when unset, as in the base's test. The spare damages
# spare_cluster and spare_flop read the derivative's PBS_SPARE_PREFIX.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set damage macro_and_pin
if {[info exists ::env(DAMAGE)]} {
  set damage $::env(DAMAGE)
}

# Find the middle spare cluster by name
# Returns its name and its cells.
proc middle_spare_cluster {block} {
  set prefix $::env(PBS_SPARE_PREFIX)
  set clusters [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $prefix $name] == 0 && [regexp {^(c\d+)_} [string range $name [string length $prefix] end] -> number]} {
      dict lappend clusters $prefix$number $inst
    }
  }
  if {![dict size $clusters]} {
    error "no spare cells carry the prefix $prefix"
  }
  set tag [lindex [lsort [dict keys $clusters]] [expr {[dict size $clusters] / 2}]]
  return [list $tag [dict get $clusters $tag]]
}

if {$damage eq "macro_and_pin"} {
  # Rotate the first macro and move in0_tvalid to the east edge
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      $inst setOrient R180
      puts "rotated [$inst getName] to R180"
      break
    }
  }
  set die [$block getDieArea]
  set bterm [$block findBTerm in0_tvalid]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [expr {[$box xMax] - [$box xMin]}]
  set bottom [$box yMin]
  set top [$box yMax]
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] $top
  $pin setPlacementStatus PLACED
  puts "moved in0_tvalid to the east edge"
} elseif {$damage eq "spare_cluster"} {
  # Remove the middle cluster with its tie net
  # Clear dont_touch first, because odb refuses to destroy a dont_touch
  # instance or net, or to disconnect a pin from one (ODB-0362, ODB-0372).
  lassign [middle_spare_cluster $block] tag cells
  set net [$block findNet ${tag}_lo]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
  foreach inst $cells {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  puts "removed spare cluster $tag ([llength $cells] cells)"
} elseif {$damage eq "spare_flop"} {
  # Rename a spare flop of the middle cluster without the prefix
  lassign [middle_spare_cluster $block] tag cells
  set flop ""
  foreach inst $cells {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      set flop $inst
      break
    }
  }
  if {$flop eq ""} {
    error "spare cluster $tag has no flop"
  }
  set old_name [$flop getName]
  set new_name [string range $old_name [string length $::env(PBS_SPARE_PREFIX)] end]
  if {![$flop rename $new_name]} {
    error "cannot rename $old_name to $new_name"
  }
  puts "renamed spare flop $old_name to $new_name"
} else {
  error "unknown DAMAGE $damage"
}

write_db $::env(DAMAGED_ODB)

# Damaged floorplan for the check's own test

# Rotate the first macro and move in0_tvalid to the east edge
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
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
write_db $::env(DAMAGED_ODB)

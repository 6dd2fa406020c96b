# Slew repair by splitting a net's loads on the routed result
# Design repair before routing keeps a 20% slew margin on the global route's
# estimate, and a net can still come out of detailed routing over the limit.
# In the three-pass derivative's r44 one BUFx10 from placement drove 106 pins
# over an area of 8 by 15 um, and its far pins saw 328 ps at SS against the
# kit's 320 ps (runs/r44_3pass_spares.rst). On that net a faster or larger
# driver alone reached at best 294 ps (a BUFx24 at SLVT), because the wire
# between the pins, not the drive, makes most of the slope. This step finds
# every net whose slowest load pin lies within ECO_SLEW_MARGIN percent of
# ECO_SLEW_LIMIT at SS, and moves the half of its loads farther from the
# driver to a copy of the driver placed at their centre, fed from the
# driver's own input. The routing step after it legalizes the copy and routes
# the changed nets. A net driven by anything but a buffer or inverter is
# reported and left. The count of split nets goes to ECO_SPLIT_COUNT.

eco_load $::env(ECO_INPUT) SS func $::env(ECO_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set prefix split_eco_

proc pin_slew {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc load_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Find the nets
# Clock nets are the clock steps' own work and are left out.
set slow {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set worst 0.0
  foreach iterm [load_pins $net] {
    set worst [expr {max($worst, [pin_slew $iterm])}]
  }
  if {$worst > $limit} {
    lappend slow $net $worst
  }
}
eco_note [format "%d nets with a load pin over %.1f ps at SS" [expr {[llength $slow] / 2}] $limit]

set split 0
foreach {net worst} $slow {
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV)} [$master getName]]} {
    eco_note [format "left %s (%.1f ps): driven by %s, not a buffer or inverter" [$net getName] $worst [$master getName]]
    continue
  }
  # Halve the loads at the median along the longer side of their box
  set loads [load_pins $net]
  set points {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  # The half whose centre lies farther from the driver moves
  lassign [$driver getAvgXY] found dx dy
  set centres {}
  foreach group [list $low $high] {
    set cx [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]]] / [llength $group]}]
    set cy [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]]] / [llength $group]}]
    lappend centres [list $cx $cy [expr {hypot($cx - $dx, $cy - $dy)}]]
  }
  set moving [expr {[lindex $centres 0 2] > [lindex $centres 1 2] ? $low : $high}]
  lassign [lindex $centres [expr {[lindex $centres 0 2] > [lindex $centres 1 2] ? 0 : 1}]] cx cy

  set name $prefix[incr split]
  if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    error "the name $name is taken"
  }
  set copy [odb::dbInst_create $block $master $name]
  $copy setLocation [expr {int($cx)}] [expr {int($cy)}]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  set copy_net [odb::dbNet_create $block ${name}_net]
  [$copy findITerm Y] connect $copy_net
  foreach point $moving {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  eco_note [format "split %s (%s, %d loads, %.1f ps): %d loads to %s at (%.2f, %.2f) um" \
    [$net getName] [$master getName] [llength $loads] $worst [llength $moving] $name \
    [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
}
global_connect

set channel [open $::env(ECO_SPLIT_COUNT) w]
puts $channel $split
close $channel
write_db $::env(ECO_OUTPUT)

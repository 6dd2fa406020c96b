# Macro rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_HALO)
set channel $::env(CHANNEL_WIDTH)

# Order one path's macros by data flow
# Passes come first, boxcar before window, then the lookahead banks. The
# numbers in an instance name give the pass or bank index.
proc flow_rank {name} {
  set numbers [regexp -all -inline {\d+} [regsub {^u_path\d+} $name ""]]
  set index [expr {[llength $numbers] ? [lindex $numbers 0] : 0}]
  if {[string match *u_lookahead* $name]} {
    return [expr {1000 + $index}]
  }
  if {[string match *u_window_ram* $name]} {
    return [expr {2 * $index + 1}]
  }
  if {[string match *u_boxcar_ram* $name]} {
    return [expr {2 * $index}]
  }
  error "macro $name is neither a pass nor a lookahead macro"
}

# Collect each path's macros
set rows [dict create 0 {} 1 {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^u_path([01])[./]} $name -> path]} {
    error "macro $name belongs to neither path"
  }
  dict lappend rows $path [list [flow_rank $name] $name $inst]
}

# Place each row as mirrored pairs
# Every fakeregfile pin sits on M4 along the cell's west edge, so the west
# macro of a pair is flipped (MY) and both pin edges face the channel between
# them. Path 0 runs along the north core edge and path 1 along the south edge.
foreach path {0 1} {
  set members [lsort -integer -index 0 [dict get $rows $path]]
  set count [llength $members]
  if {$count % 2} {
    error "path $path has an odd number of macros ($count)"
  }
  set pairs [expr {$count / 2}]
  set slot [expr {($core_right - $core_left) / $pairs}]
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set west [lindex $members [expr {2 * $pair}] 2]
    set east [lindex $members [expr {2 * $pair + 1}] 2]
    set west_width [expr {[[$west getMaster] getWidth] / double($dbu)}]
    set east_width [expr {[[$east getMaster] getWidth] / double($dbu)}]
    set pair_width [expr {$west_width + $channel + $east_width}]
    set west_x [expr {$core_left + $pair * $slot + ($slot - $pair_width) / 2}]
    set east_x [expr {$west_x + $west_width + $channel}]
    foreach inst [list $west $east] x [list $west_x $east_x] orientation {MY R0} {
      set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
      # Keep the M4 pins on track
      # place_macro rounds the origin to the 0.048 um track pitch, so the
      # flush edge is rounded inward here first.
      if {$path == 0} {
        set y [expr {floor(($core_top - $height) / 0.048 + 1e-6) * 0.048}]
      } else {
        set y [expr {ceil($core_bottom / 0.048 - 1e-6) * 0.048}]
      }
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    }
  }
}

# Add halos
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  }
}

# Block the channel mouths
# Global placement would fill the channels with logic and choke the pin
# escapes where they open on the logic band. A soft blockage keeps the placer
# out of the channel mouth but lets hold and repair buffers in.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set mouths 0
foreach inst $macros {
  if {[$inst getOrient] ne "MY"} {
    continue
  }
  set west_box [$inst getBBox]
  foreach other $macros {
    if {[$other getOrient] ne "R0"} {
      continue
    }
    set east_box [$other getBBox]
    set gap [expr {[$east_box xMin] - [$west_box xMax]}]
    if {$gap <= 0 || $gap > 2 * $channel * $dbu} {
      continue
    }
    if {[$east_box yMin] >= [$west_box yMax] || [$east_box yMax] <= [$west_box yMin]} {
      continue
    }
    set left [expr {[$west_box xMax] + $halo_dbu}]
    set right [expr {[$east_box xMin] - $halo_dbu}]
    set depth [expr {round($channel * $dbu)}]
    if {[$west_box yMin] > [$core yMin]} {
      set mouth [expr {max([$west_box yMin], [$east_box yMin])}]
      set bottom [expr {$mouth - $halo_dbu}]
      set top [expr {$mouth + $depth}]
    } else {
      set mouth [expr {min([$west_box yMax], [$east_box yMax])}]
      set bottom [expr {$mouth - $depth}]
      set top [expr {$mouth + $halo_dbu}]
    }
    set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
    $blockage setSoft
    incr mouths
  }
}
puts "placed [llength $macros] macros with $halo um halos and $mouths channel blockages"

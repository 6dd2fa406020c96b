# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set middle [expr {($die_bottom + $die_top) / 2}]

# Expand a bus into bits, most significant first
proc bus_bits {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Spread pins evenly from top to bottom of a span on one edge
# Each pin is centred on an M4 track (offset 0.012, pitch 0.048).
proc place_column {names x top bottom} {
  set track_offset 0.012
  set track_pitch 0.048
  set count [llength $names]
  set step [expr {($top - $bottom) / $count}]
  set index 0
  foreach name $names {
    set y [expr {$top - ($index + 0.5) * $step}]
    set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.24 0.024} -force_to_die_boundary
    incr index
  }
}

# Signal groups
set path0_inputs [concat [bus_bits in0_tdata 32] in0_tvalid [bus_bits in0_tuser 8]]
set path1_inputs [concat [bus_bits in1_tdata 32] in1_tvalid]
set centre_inputs {frm_slot_strobe frm_slot_tx clk_frm rst_frm_n clk_dfe rst_dfe_n scan_clk test_mode scan_en}
set scan_inputs [bus_bits scan_in 16]
set path0_outputs [concat [bus_bits main0_tdata 32] main0_tvalid [bus_bits main0_tuser 8] [bus_bits peak0_tdata 32] peak0_tvalid]
set path1_outputs [concat [bus_bits main1_tdata 32] main1_tvalid [bus_bits peak1_tdata 32] peak1_tvalid]
set scan_outputs [bus_bits scan_out 16]

# West edge
# Path 0 in the north half, path 1 in the south half, and clocks, resets and
# strobes at the centre beside the root muxes. The scan inputs take the south
# end.
set centre_half 6.0
set scan_span 16.0
place_column $path0_inputs $die_left [expr {$die_top - 4.0}] [expr {$middle + $centre_half}]
place_column $centre_inputs $die_left [expr {$middle + $centre_half}] [expr {$middle - $centre_half}]
place_column $path1_inputs $die_left [expr {$middle - $centre_half}] [expr {$die_bottom + $scan_span}]
place_column $scan_inputs $die_left [expr {$die_bottom + $scan_span}] [expr {$die_bottom + 2.0}]

# East edge
# Path 0 drives in the north half and path 1 drives in the south half, with
# the scan outputs at the south end.
place_column $path0_outputs $die_right [expr {$die_top - 2.0}] $middle
place_column $path1_outputs $die_right $middle [expr {$die_bottom + $scan_span}]
place_column $scan_outputs $die_right [expr {$die_bottom + $scan_span}] [expr {$die_bottom + 2.0}]

puts "placed [llength [$block getBTerms]] pins on M4"

# Port arcs against an ideal edge at the clock pin

# Set a zero delay on each port against its clock
# The model and the flat block then give the same figures: setup and hold
# constraints of an input, clock-to-output of an output, all in ps.
proc set_port_delays {ports} {
  foreach {name clock} $ports {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
}

# Slack and data arrival of the worst path, in ps
# The next search frees the path, so both figures are taken at once.
proc worst_path {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] != 1 || [[lindex $paths 0] is_unconstrained]} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [expr {[$path slack] * 1e12}] [expr {[$path data_arrival_time] * 1e12}]]
}

# Print one line an arc under a label, or a failure where a path is missing
# The view relates each port to the clock that captures or launches it, so
# setup is checked one period after the zero delay.
proc report_port_arcs {ports label} {
  set missing 0
  foreach {name clock} $ports {
    set port [get_ports $name]
    set input [expr {[get_property $port direction] eq "input"}]
    set period [get_property [get_clocks $clock] period]
    puts "views: measuring $name on $clock ($label)"
    foreach edge {rise fall} {
      if {$input} {
        set late [worst_path -${edge}_from $port -path_delay max]
        set early [worst_path -${edge}_from $port -path_delay min]
      } else {
        set late [worst_path -${edge}_to $port -path_delay max]
        set early [worst_path -${edge}_to $port -path_delay min]
      }
      if {$late eq "" || $early eq ""} {
        puts "FAIL: no constrained path at $name ($edge)"
        incr missing
        continue
      }
      if {$input} {
        puts [format "arc $label %s %s setup %s %.2f" $name $clock $edge [expr {$period - [lindex $late 0]}]]
        puts [format "arc $label %s %s hold %s %.2f" $name $clock $edge [expr {-[lindex $early 0]}]]
      } else {
        puts [format "arc $label %s %s max %s %.2f" $name $clock $edge [lindex $late 1]]
        puts [format "arc $label %s %s min %s %.2f" $name $clock $edge [lindex $early 1]]
      }
    }
  }
  return $missing
}

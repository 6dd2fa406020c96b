# Clock insertion, skew and schedule

# Inputs come from the environment:
#   CLOCK_ODB       database with a built tree
#   CLOCK_CORNER    slow or fast, one corner a session
#   CLOCK_SCHEDULE  skew schedule table
#   CLOCK_SPEF_DIR  folder of the sign-off run's SS.spef and FF.spef, optional
set insertion_limit 350.0
set skew_limit 80.0
set offset_limit 15.0

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

foreach name {CLOCK_ODB CLOCK_CORNER CLOCK_SCHEDULE PBS_ROOT} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(CLOCK_CORNER)
if {$corner eq "slow"} {
  set tag SS
} elseif {$corner eq "fast"} {
  set tag FF
} else {
  puts "FAIL: unknown corner $corner"
  exit 1
}

# Read one corner's views
set platform /opt/orfs/flow/platforms/asap7
source $::env(PBS_ROOT)/scripts/corner_views.tcl
read_corner_views $tag
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(PBS_ROOT)/constraints/func.sdc
source $platform/setRC.tcl

# Read the sign-off run's parasitics where given, else extract a routed
# database or estimate a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CLOCK_SPEF_DIR)] && $::env(CLOCK_SPEF_DIR) ne ""} {
  set spef $::env(CLOCK_SPEF_DIR)/$tag.spef
  if {![file exists $spef]} {
    puts "FAIL: no parasitics at $spef"
    exit 1
  }
  read_spef $spef
  set parasitics "the parasitics of $spef"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted parasitics"
} else {
  # Estimate clock wires on M6, as the clock tree stage does
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
puts "clock report at $corner on [file tail $::env(CLOCK_ODB)] with $parasitics"

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
    return 0.0
  }
  return $value
}

# Sort the clock pins
# Unused spare flip-flops (pbs_spare_*) have their clock pins tied and no
# arrival, so they are left out; a spare that a change clocks is counted.
set flops {}
set unused_spares 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[string match pbs_spare_* [get_full_name $pin]] && abs([get_property $pin arrival_max_rise]) > 1e6} {
    incr unused_spares
    continue
  }
  if {![string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flops $pin
  }
}
puts "unused spare flip-flops left out: $unused_spares"
set macros [get_pins -of_objects [get_cells -filter "ref_name=~fakeregfile*" *] -filter "name==rclk||name==wclk"]

# Count the macros' clock pins in the database
# Every macro has a read and a write clock, and the timer must see each of
# them, whatever the build's pass count.
set macro_clock_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {rclk wclk}} {
        incr macro_clock_pins
      }
    }
  }
}
puts "macro clock pins: [llength $macros] timed of $macro_clock_pins in the database"
if {[llength $flops] < 1000} {
  fail "found only [llength $flops] registers"
}
if {$macro_clock_pins == 0 || [llength $macros] != $macro_clock_pins} {
  fail "found [llength $macros] macro clock pins in the timer and $macro_clock_pins in the database"
}

# Registers behind the root gate, found through buffers and clock gates
set block [ord::get_db_block]
set pending [list [[$block findInst u_clocks.u_root_gate.u_icg] findITerm GCLK]]
while {[llength $pending]} {
  set pending [lassign $pending driver]
  foreach load [[$driver getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending $output
        }
      }
    } else {
      set behind_gate([$inst getName]/[[$load getMTerm] getName]) 1
    }
  }
}

set arrivals {}
set gated_arrivals {}
foreach pin $flops {
  set value [arrival $pin]
  lappend arrivals $value
  set cell [get_cells -of_objects $pin]
  if {[info exists behind_gate([[sta::sta_to_db_inst $cell] getName]/[get_property $pin lib_pin_name])]} {
    lappend gated_arrivals $value
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Name the extremes
set ranked {}
foreach pin $flops value $arrivals {
  lappend ranked [list $value [get_full_name $pin]]
}
set ranked [lsort -real -index 0 $ranked]
foreach entry [lrange $ranked 0 2] {
  puts [format "earliest: %.1f ps at %s" {*}$entry]
}
foreach entry [lrange $ranked end-2 end] {
  puts [format "latest: %.1f ps at %s" {*}$entry]
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
if {[llength $gated_arrivals] < 1000} {
  fail "found only [llength $gated_arrivals] registers behind the root gate"
  set gated_arrivals $arrivals
}
set insertion [tcl::mathfunc::max {*}$gated_arrivals]

# Report insertion and skew
puts [format "registers: %d, %d behind the root gate" [llength $flops] [llength $gated_arrivals]]
puts [format "insertion through the root gate: %.1f ps (limit %.0f)" $insertion $insertion_limit]
puts [format "mean register arrival: %.1f ps" $mean]
puts [format "skew among unscheduled registers: %.1f ps, from %.1f to %.1f (limit %.0f)" \
  [expr {$latest - $earliest}] $earliest $latest $skew_limit]
if {$insertion > $insertion_limit} {
  fail [format "insertion %.1f ps over %.0f" $insertion $insertion_limit]
}
if {$latest - $earliest > $skew_limit} {
  fail [format "skew %.1f ps over %.0f" [expr {$latest - $earliest}] $skew_limit]
}
foreach clock {clk_dfe clk_frm} {
  set values {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
    if {![string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend values [arrival $pin]
    }
  }
  puts [format "%s: %d registers, mean %.1f ps, offset from the mean %+.1f ps" $clock [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]]
}

# Compare the schedule with its intent
set table [open $::env(CLOCK_SCHEDULE)]
gets $table
array set matched {}
while {[gets $table line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] < 3 || ![string is double -strict [lindex $fields 1]]} {
    fail "unparsed schedule line: $line"
    continue
  }
  lassign $fields pattern intent
  set count 0

  # Rows without a pin name are register groups, judged by their mean
  if {![regexp {/[a-z]+$} $pattern]} {
    set values {}
    foreach pin $flops {
      set name [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        lappend values [arrival $pin]
      }
    }
    if {[llength $values] == 0} {
      fail "schedule row matches no register: $pattern"
      continue
    }
    set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
    set error [expr {$offset - $intent}]
    puts [format "group %-61s intent %+5.0f ps, achieved %+6.1f ps, error %+6.1f, %d registers from %+.1f to %+.1f" \
      $pattern $intent $offset $error [llength $values] \
      [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
    if {$corner eq "slow" && abs($error) > $offset_limit} {
      fail [format "group %s is %.1f ps from its intent" $pattern $error]
    }
    continue
  }

  foreach pin $macros {
    set name [string map {\\ ""} [get_full_name $pin]]
    if {![string match [string map {[ \\[ ] \\]} $pattern] $name] || [info exists matched($name)]} {
      continue
    }
    set matched($name) 1
    incr count
    set offset [expr {[arrival $pin] - $mean}]
    set error [expr {$offset - $intent}]
    puts [format "schedule %-58s intent %+5.0f ps, achieved %+6.1f ps, error %+6.1f" $name $intent $offset $error]
    if {$corner eq "slow" && abs($error) > $offset_limit} {
      fail [format "%s is %.1f ps from its intent" $name $error]
    }
  }
  if {$count == 0} {
    fail "schedule row matches no macro clock pin: $pattern"
  }
}
close $table
if {[array size matched] != [llength $macros]} {
  fail "[expr {[llength $macros] - [array size matched]}] macro clock pins have no schedule row"
}

if {$failures} {
  puts "clock report: $failures failures"
  exit 1
}
puts "clock report: pass"
exit 0

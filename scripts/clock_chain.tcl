# Clock arrival chains of the macro clock pins

# Inputs come from the environment:
#   CLOCK_ODB       routed database
#   CLOCK_SPEF      its SS parasitics
foreach name {CLOCK_ODB CLOCK_SPEF PBS_ROOT} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}

# Read the SS views
source $::env(PBS_ROOT)/scripts/corner_views.tcl
read_corner_views SS
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(PBS_ROOT)/constraints/func.sdc
read_spef $::env(CLOCK_SPEF)
set block [ord::get_db_block]

proc arrival {inst pin} {
  set value [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
  if {$value eq ""} {
    puts "FAIL: no arrival at [$inst getName]/$pin"
    exit 1
  }
  return $value
}

# Find the register mean
set sum 0.0
set count 0
# Unused spare flip-flops (pbs_spare_*) have their clock pins tied and no
# arrival, so they are left out.
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[string match pbs_spare_* [get_full_name $pin]] && abs([get_property $pin arrival_max_rise]) > 1e6} {
    continue
  }
  if {![string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
}
set mean [expr {$sum / $count}]
puts [format "clock chains at SS on %s, register mean %.1f ps over %d registers" [file tail $::env(CLOCK_ODB)] $mean $count]

# Walk each pin back to the trunk driver
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin_name {rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    set offset [expr {[arrival $inst $pin_name] - $mean}]
    set stages {}
    while {1} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      if {[$cell findITerm $input] eq "NULL"} {
        break
      }
      set stages [linsert $stages 0 [format "%s (%s) %.1f to %.1f" [$cell getName] $master \
        [arrival $cell $input] [arrival $cell [[$driver getMTerm] getName]]]]
      if {[$cell getName] in {clock_trunk_drive clock_trunk_east_drive}} {
        break
      }
      set iterm [$cell findITerm $input]
    }
    puts [format "\n%s/%s at %+.1f ps from the mean" [$inst getName] $pin_name $offset]
    foreach stage $stages {
      puts "  $stage"
    }
  }
}

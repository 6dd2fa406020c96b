# Functional ECO steps

# Take the timing ECO's procedures, everything ahead of its step dispatch
set channel [open $::env(PBS_ROOT)/flow/eco.tcl]
set text [read $channel]
close $channel
set end [string first "if \{\[catch \{source" $text]
if {$end < 0} {
  puts "Error: no step dispatch found in flow/eco.tcl"
  exit 1
}
eval [string range $text 0 [expr {$end - 1}]]
set ::eco_prefix eco_clip_count

# Database name of a netlist name
# The database escapes the brackets of an escaped Verilog identifier.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no cell $name in the database"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# Cells of the start database, one "name<TAB>master" line each
proc write_cells {path} {
  set channel [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $channel "[string map {\\[ [ \\] ]} [$inst getName]]\t[[$inst getMaster] getName]"
  }
  close $channel
}

proc read_start_cells {path} {
  set cells [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name master
    dict set cells [db_name $name] $master
  }
  close $channel
  return $cells
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_clock_cell {master_name} {
  return [regexp {^(BUF|HB|CKINV|INV)} $master_name]
}

# Start cells whose master now has another width than at the start, as
# {cell start-master} pairs
proc sized_start_cells {start} {
  set sized {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
      continue
    }
    set was [find_master [dict get $start $name]]
    if {[[$inst getMaster] getWidth] != [$was getWidth]} {
      lappend sized [list $inst $was]
    }
  }
  return $sized
}

# Refuse a start cell whose master changed width, and count those that
# changed threshold voltage only
proc check_start_widths {start} {
  set sized [sized_start_cells $start]
  if {[llength $sized]} {
    lassign [lindex $sized 0] inst was
    error "start cell [$inst getName] changed width: [$was getName] to [[$inst getMaster] getName]"
  }
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [[$inst getMaster] getName] ne [dict get $start $name]} {
      incr swapped
    }
  }
  return $swapped
}

if {[catch {source $::env(PBS_ROOT)/eco/clip_count/eco_$::eco_step.tcl} message]} {
  puts "Error: eco step $::eco_step failed: $message"
  puts $::errorInfo
  exit 1
}
eco_note "done"
exit 0

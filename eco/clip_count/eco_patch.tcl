# Copy the changed cones into the database

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set start_count [llength [$block getInsts]]
set ::created_cells 0
set ::created_nets 0
set ::tie_count 0
set ::old_nets {}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    incr ::created_nets
  }
  return $net
}

proc eco_new_cell {name master} {
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "cell $name already exists"
  }
  odb::dbInst_create [ord::get_db_block] [find_master $master] $name
  incr ::created_cells
}

# New registers are scan flops, as the flow makes every register
proc eco_new_register {name gate} {
  set inst [odb::dbInst_create [ord::get_db_block] [find_master SDFHx1_ASAP7_75t_L] [db_name $name]]
  if {$inst eq "NULL"} {
    error "cell $name already exists"
  }
  dict set ::new_registers [db_name $name] $gate
  incr ::created_cells
}
set ::new_registers [dict create]

proc eco_pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $inst_name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [eco_new_net "$::eco_prefix\_out_$::created_nets"]
    $iterm connect $net
  }
  return $net
}

proc eco_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# Give each constant input its own tie cell
proc eco_constant {value} {
  set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
  set pin [expr {$value ? "H" : "L"}]
  set name "$::eco_prefix\_tie_$::tie_count"
  incr ::tie_count
  eco_new_cell $name $master
  set net [eco_new_net "$name\_net"]
  [[[ord::get_db_block] findInst $name] findITerm $pin] connect $net
  return $net
}

proc eco_connect {inst_name pin net} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $inst_name"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco_reconnect {inst_name pin net} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::old_nets $old
    $iterm disconnect
  }
  $iterm connect $net
}

source $::env(ECO_PATCH)
eco_note "copied $::created_cells cells, $::created_nets nets, $::tie_count tie cells; [llength $::old_nets] register inputs moved"

# Sweep the gates that drive nothing now
# Registers, macros, clock gates and the ports' nets stay, so only the old
# cones' combinational cells and buffers can go.
proc net_is_dead {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set swept 0
set swept_names {}
set work [lmap net $::old_nets {$net getName}]
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || ![net_is_dead $net]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  set alive 0
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [[$iterm getNet] getName]
      if {![net_is_dead [$iterm getNet]]} {
        set alive 1
      }
    }
  }
  if {$alive} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] eq "SIGNAL"} {
      lappend work [$input getName]
    }
  }
  lappend swept_names [string map {\\[ [ \\] ]} [$inst getName]]
  odb::dbInst_destroy $inst
  incr swept
  foreach name $outputs {
    set output [$block findNet $name]
    if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }
}
eco_note "swept $swept cells that drove nothing"

# The swept cells by name, for the sign-off configuration's frozen.except
set channel [open $::env(ECO_SWEPT) w]
foreach name [lsort $swept_names] {
  puts $channel $name
}
close $channel

# Refuse a copied cell with an open input
foreach inst [$block getInsts] {
  if {![string match "$::eco_prefix*" [$inst getName]] && ![dict exists $::new_registers [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" &&
        [[$iterm getMTerm] getName] ni {CLK SI SE}} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# Refuse a net of the patch without a driver
foreach net [$block getNets] {
  if {[string match "$::eco_prefix*" [$net getName]] && [net_driver $net] eq "NULL"} {
    error "patch net [$net getName] has no driver"
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $::new_registers [$inst getName]]} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || ([net_driver $net] eq "NULL" && ![llength [$net getBTerms]])} {
      error "new register [$inst getName] has an undriven input"
    }
  }
}

# Keep the new registers' clock gates for the clock step
set channel [open $::env(ECO_REGISTERS) w]
dict for {name gate} $::new_registers {
  puts $channel "$name\t$gate"
}
close $channel

set figures [open $::env(ECO_FIGURES) w]
puts $figures "cells_copied $::created_cells"
puts $figures "cells_swept $swept"
puts $figures "registers_new [dict size $::new_registers]"
puts $figures "register_inputs_moved [llength $::old_nets]"
close $figures
eco_note "cells: $start_count at the start, [llength [$block getInsts]] now"
write_db $::env(ECO_OUTPUT)
eco_note "wrote [file tail $::env(ECO_OUTPUT)]"

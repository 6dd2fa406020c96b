# Root gate enable ECO and reset check

set mode $::env(RG_MODE)
read_db $::env(RG_INPUT)
set block [ord::get_db_block]

# Read the cells' functions
set nldm $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_${stamp}.lib*] 0]
  }
}

# Output pin, inputs and function of a combinational cell, or {} for any other
# The function becomes a Tcl expression over the array v.
proc cell_logic {master} {
  if {[info exists ::logic($master)]} {
    return $::logic($master)
  }
  set ::logic($master) {}
  set cells [get_lib_cells -quiet */$master]
  if {![llength $cells]} {
    return {}
  }
  set inputs {}
  set outputs {}
  foreach pin [get_lib_pins -of_objects [lindex $cells 0]] {
    switch [sta::liberty_port_direction $pin] {
      input {lappend inputs [get_full_name $pin]}
      output {lappend outputs [list [get_full_name $pin] [$pin function]]}
    }
  }
  if {[llength $outputs] != 1} {
    return {}
  }
  lassign [lindex $outputs 0] output function
  if {$function eq ""} {
    return {}
  }
  foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
    if {$name ni $inputs} {
      return {}
    }
  }
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)} expression
  set expression [string map {* && + ||} $expression]
  set ::logic($master) [list $output $inputs $expression]
  return $::logic($master)
}

proc evaluate {expression values} {
  array set v $values
  return [expr $expression]
}

# The output pin that drives a net, or "" for a port or an undriven net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Source of an input pin through buffers and inverters: {pin inversions}
proc source_of {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set output [driver $net]
    if {$output eq ""} {
      return [list "" $inversions]
    }
    set logic [cell_logic [[[$output getInst] getMaster] getName]]
    if {![llength $logic] || [llength [lindex $logic 1]] != 1} {
      return [list $output $inversions]
    }
    lassign $logic pin inputs expression
    set input [lindex $inputs 0]
    if {[evaluate $expression [list $input 0]] == 1} {
      incr inversions
    }
    set net [[[$output getInst] findITerm $input] getNet]
  }
  return [list "" $inversions]
}

# Flip-flops set or reset asynchronously from a port, by their output pin: the port
array set asynchronous {}
foreach inst [$block getInsts] {
  foreach pin {SETN RESETN} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {[set output [driver $net]] ne "" && [llength [lindex [cell_logic [[[$output getInst] getMaster] getName]] 1]] == 1} {
      set net [[[$output getInst] findITerm [lindex [lindex [cell_logic [[[$output getInst] getMaster] getName]] 1] 0]] getNet]
    }
    foreach bterm [$net getBTerms] {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set asynchronous([$output getInst]/[[$output getMTerm] getName]) [$bterm getName]
        }
      }
    }
  }
}
puts "root_gate: [array size asynchronous] flip-flop outputs asserted asynchronously from a port"
if {![array size asynchronous]} {
  error "no flip-flop is set or reset from a port"
}

# Input pins of the combinational cone of a clock gate's enable
# Each entry is {pin source inversions}, the source being a pin of a
# sequential cell or a macro, or "" for a port.
proc enable_cone {gate} {
  set cone {}
  set queue [list [$gate findITerm ENA]]
  array set seen {}
  while {[llength $queue]} {
    set iterm [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [source_of $iterm] source inversions
    lappend cone [list $iterm $source $inversions]
    if {$source eq ""} {
      continue
    }
    set inst [$source getInst]
    set logic [cell_logic [[$inst getMaster] getName]]
    if {![llength $logic] || [info exists seen($inst)]} {
      continue
    }
    set seen($inst) 1
    foreach input [lindex $logic 1] {
      lappend queue [$inst findITerm $input]
    }
  }
  return $cone
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Asynchronous resets that reach an enable, by port
proc enable_resets {gate} {
  set resets {}
  foreach entry [enable_cone $gate] {
    lassign $entry iterm source inversions
    if {$source ne "" && [info exists ::asynchronous([$source getInst]/[[$source getMTerm] getName])]} {
      lappend resets [list $::asynchronous([$source getInst]/[[$source getMTerm] getName]) $iterm $source $inversions]
    }
  }
  return $resets
}

# Gates whose enable the clk_dfe reset may reach
# Every register behind the bank's and the active set's gates takes the same
# reset, and behind the root gate the reset restarts what the control
# registers do not hold. The response queue's gate closes through the drive
# stage's valid flag, and its two registers are loaded at each response's
# start before they are read.
set allowed(rst_dfe_n) {
  u_clocks.u_root_gate.u_icg
  u_config.u_active_gate.u_icg
  u_config.*.u_gate.u_icg
  u_config.u_queue.u_response_gate.u_icg
}
set allowed(rst_frm_n) {}

proc check_gates {block} {
  set failures 0
  set gates 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm ENA] eq "NULL" || [$inst findITerm GCLK] eq "NULL"} {
      continue
    }
    incr gates
    foreach reset [enable_resets $inst] {
      lassign $reset port iterm source inversions
      set match 0
      foreach pattern $::allowed($port) {
        if {[string match $pattern [$inst getName]]} {
          set match 1
        }
      }
      if {$match} {
        puts "root_gate: $port reaches [$inst getName] through [pin_name $iterm], allowed"
      } else {
        puts "FAIL: $port reaches the enable of [$inst getName] through [pin_name $iterm] from [pin_name $source]"
        incr failures
      }
    }
  }
  puts "root_gate: $gates clock gates, $failures enables reached by a reset that does not restore what they clock"
  if {$gates == 0} {
    error "no clock gate found"
  }
  return $failures
}

if {$mode eq "check"} {
  if {[check_gates $block]} {
    error "an asynchronous reset reaches a clock gate's enable"
  }
  puts "root_gate: check passed"
  exit 0
}

# Find the clk_frm reset's term in the root gate's enable
set gate [$block findInst u_clocks.u_root_gate.u_icg]
if {$gate eq "NULL"} {
  error "no root gate u_clocks.u_root_gate.u_icg"
}
set terms [lsearch -all -inline -index 0 [enable_resets $gate] rst_frm_n]
if {[llength $terms] != 1} {
  error "[llength $terms] clk_frm reset terms in the root gate's enable, one expected"
}
lassign [lindex $terms 0] port iterm source inversions

# Value of the term's pin while the domain is out of reset
# The synchronizer's output is high in reset, so QN is low.
set value [expr {([[$source getMTerm] getName] eq "QN" ? 1 : 0) ^ ($inversions % 2)}]
set inst [$iterm getInst]
set pin [[$iterm getMTerm] getName]
lassign [cell_logic [[$inst getMaster] getName]] output inputs expression
puts "root_gate: term at [pin_name $iterm] ([[$inst getMaster] getName]) from [pin_name $source], $inversions inversions, $value out of reset"

# Join the pin to a sibling input that gives the cell's function with the pin held
# A sibling qualifies when, for every value of the inputs, the cell's output
# with the pin on the sibling's net equals its output with the pin held at
# its out-of-reset value.
set others [lsearch -all -inline -not -exact $inputs $pin]
set sibling ""
foreach candidate $others {
  set equal 1
  for {set word 0} {$word < (1 << [llength $others])} {incr word} {
    set values {}
    foreach name $others position [lrange {0 1 2 3 4 5 6 7} 0 [expr {[llength $others] - 1}]] {
      lappend values $name [expr {($word >> $position) & 1}]
    }
    array unset row
    array set row $values
    set held [evaluate $expression [concat $values [list $pin $value]]]
    set joined [evaluate $expression [concat $values [list $pin $row($candidate)]]]
    if {$held != $joined} {
      set equal 0
      break
    }
  }
  if {$equal && [[$inst findITerm $candidate] getNet] ne "NULL"} {
    set sibling $candidate
    break
  }
}
if {$sibling eq ""} {
  error "no input of [[$inst getMaster] getName] gives its function with $pin held at $value, so the change needs a cell"
}

# Rewire the pin
set old_net [$iterm getNet]
set new_net [[$inst findITerm $sibling] getNet]
$iterm disconnect
$iterm connect $new_net
puts "root_gate: [pin_name $iterm] moved from [$old_net getName] to [$new_net getName], the net of $sibling"

# Refuse a result that still lets a reset through
if {[check_gates $block]} {
  error "the rewired block still lets an asynchronous reset through"
}
write_db $::env(RG_OUTPUT)
puts "root_gate: wrote [file tail $::env(RG_OUTPUT)]"
exit 0

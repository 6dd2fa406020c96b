# Timing ECO on the routed database

set ::eco_dir $::env(ECO_DIR)
set ::eco_step $::env(ECO_STEP)
set ::eco_start [clock seconds]

# Cells the flow never places
# This is the flow's own list, so that repairs pick from the same cells as the
# stages before them.
set ::eco_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

proc eco_note {text} {
  puts [format "eco %-6s %5d s  %s" $::eco_step [expr {[clock seconds] - $::eco_start}] $text]
  flush stdout
}

# Read one corner's Liberty
# The sequential views come from the copies in the work folder, which drop the
# clock gates' when condition so that gated registers are timed as at sign-off.
proc eco_read_liberty {corner {scope {}}} {
  set nldm $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$scope [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib*] 0]
    }
    read_liberty {*}$scope $::eco_dir/liberty/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty {*}$scope $nldm/$macro.lib
  }
}

# Load a database for timing at one or more corners and one mode
# Hold is repaired with every corner loaded, so that no hold buffer breaks
# setup at SS. The block has no generated or divided clock, whose latency
# several corners in one session would mix.
proc eco_load {odb corners mode spef} {
  if {[llength $corners] == 1} {
    eco_read_liberty $corners
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      eco_read_liberty $corner [list -corner $corner]
    }
  }
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$spef ne "" && [llength $corners] == 1} {
    read_spef $spef
  } elseif {$spef ne ""} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
  set ::clock_tree_built 1
  cd $::env(PBS_ROOT)
  source constraints/$mode.sdc
  set_dont_use $::eco_dont_use
  eco_note "loaded [file tail $odb] at $corners in $mode mode"
}

# The same cell one threshold voltage faster, or "" at SLVT
proc faster {master} {
  if {[regexp {^(.*_ASAP7_75t_)R$} $master -> base]} {
    return ${base}L
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $master -> base]} {
    return ${base}SL
  }
  return ""
}

# Worst slack in ps and the count of endpoints below a margin
proc eco_slack {kind {margin 0.0}} {
  set side [expr {$kind eq "setup" ? "max" : "min"}]
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $margin]
  return [list $worst [llength $ends]]
}

proc eco_report_slack {kind label {margin 0.0}} {
  lassign [eco_slack $kind $margin] worst failing
  eco_note [format "%-5s %-28s worst %7.1f ps, %4d endpoints below %.0f ps" $kind $label $worst $failing $margin]
  return [list $worst $failing]
}

# Refuse open nets and router violations
proc eco_check_routing {drc_report} {
  if {![design_is_routed -verbose]} {
    error "the design has unrouted nets"
  }
  set violations 0
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    foreach line [split [read $report] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $report
  }
  if {$violations} {
    error "detailed routing left $violations violations (see [file tail $drc_report])"
  }
  eco_note "routing complete, no router violations"
}

# The drawn shapes of a net's wire: {via VIA x y} or {rect LAYER xl yl xh yh}
# The path iterator gives each segment at its real width, the trunk rule's
# included, and each patch, which the wire decoder's rectangles can't give
# to Tcl.
proc wire_shapes {net} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Wide shapes of the kept trunk: {LAYER xl yl xh yh spacing}
proc trunk_shapes {nets} {
  set shapes {}
  foreach net $nets {
    foreach shape [wire_shapes $net] {
      lassign $shape kind layer xl yl xh yh
      if {$kind ne "rect"} {
        continue
      }
      set width [expr {min($xh - $xl, $yh - $yl)}]
      if {$width > [$layer getWidth]} {
        lappend shapes [list $layer $xl $yl $xh $yh [$layer getSpacing $width 0]]
      }
    }
  }
  return $shapes
}

proc box_gap {xl yl xh yh txl tyl txh tyh} {
  set dx [expr {max(0, $txl - $xh, $xl - $txh)}]
  set dy [expr {max(0, $tyl - $yh, $yl - $tyh)}]
  return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

# Routed nets with a shape closer to a trunk shape on its layer than the LEF allows
proc nets_too_close {block trunk} {
  set close {}
  foreach net [$block getNets] {
    set ndr [$net getNonDefaultRule]
    if {[$net getWire] eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} ||
        ($ndr ne "NULL" && [$ndr getName] eq "clock_trunk_rule")} {
      continue
    }
    set boxes {}
    foreach shape [wire_shapes $net] {
      if {[lindex $shape 0] eq "rect"} {
        lappend boxes [lrange $shape 1 5]
        continue
      }
      lassign $shape kind via x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
    foreach box $boxes {
      foreach shape $trunk {
        if {[lindex $box 0] eq [lindex $shape 0] &&
            [box_gap {*}[lrange $box 1 4] {*}[lrange $shape 1 4]] < [lindex $shape 5]} {
          lappend close $net
          break
        }
      }
      if {$net in $close} {
        break
      }
    }
  }
  return $close
}

# A wire's shapes by name, to compare before and after a route
proc wire_signature {net} {
  if {[$net getWire] eq "NULL"} {
    return {}
  }
  return [lsort [lmap shape [wire_shapes $net] {
    lreplace $shape 1 1 [[lindex $shape 1] getName]
  }]]
}

# Refuse a held net whose wire differs from its signature before the route
proc eco_check_held {nets signatures} {
  foreach net $nets signature $signatures {
    if {[wire_signature $net] ne $signature} {
      error "the route changed the held wire of [$net getName]"
    }
  }
  eco_note "[llength $nets] held trunk nets unchanged"
}

proc eco_cell_count {} {
  return [llength [[ord::get_db_block] getInsts]]
}

if {[catch {source $::env(PBS_ROOT)/flow/eco_$::eco_step.tcl} message]} {
  puts "Error: eco step $::eco_step failed: $message"
  puts $::errorInfo
  exit 1
}
eco_note "done"
exit 0

# Spare cells
#
# Sourced at the end of the scan stitching step, after global placement and
# before detailed placement and the clock tree, when PBS_SPARES is 1 (the
# three-pass derivative). The base leaves PBS_SPARES unset and this script
# then does nothing, so its databases do not change.
#
# Clusters of 16 spare cells stand on a uniform grid of PBS_SPARE_PITCH um
# over the core. A grid point whose cluster does not fit in the rows there (a
# macro, its halo, a tap) moves to the nearest place where
# it fits within PBS_SPARE_REACH um; a point with no such place (over a
# macro) is dropped, so that clusters stand on the logic band and in the
# macro channels at the grid's pitch. Every spare input is tied low by the cluster's own tie
# cell, and outputs are left open. Logic spares, tie cells and tie nets are
# dont_touch; flip-flops are left free, since a dont_touch flop stops the tree
# builder, and their clock pins are tied so that the tree does not see them.
# Spares are placed legally and FIRM, so that detailed placement moves the
# logic around them and the grid stays as computed. Names start with
# PBS_SPARE_PREFIX, which the floorplan and scan check exempts from its scan
# rule and nothing else.

if {![info exists ::env(PBS_SPARES)] || $::env(PBS_SPARES) != 1} {
  return
}

namespace eval spares {
  variable prefix $::env(PBS_SPARE_PREFIX)
  variable pitch $::env(PBS_SPARE_PITCH)
  # A cluster: masters at the threshold voltage that most of the logic uses
  # (RVT), in placement rows of the cluster, bottom row first
  variable vt R
  variable layout {
    {DFFHQNx1 ff0 INVx1 inv0 INVx1 inv1 TIELOx1 tie}
    {DFFHQNx1 ff1 BUFx4 buf0 BUFx4 buf1}
    {NAND2x1 nand0 NAND2x1 nand1 NOR2x1 nor0 NOR2x1 nor1 AND2x2 and0 OR2x2 or0}
    {XOR2x2 xor0 XNOR2x2 xnor0 AOI22x1 aoi0 OAI22x1 oai0}
  }
}

proc spares::master {db kind} {
  variable vt
  set master [$db findMaster ${kind}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "spares: no master ${kind}_ASAP7_75t_$vt"
  }
  return $master
}

# Free x intervals of each row, in database units, after fixed cells (taps,
# end caps) are taken out. Rows already stop a halo short of every macro.
proc spares::free_rows {block} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $row]
  }
  set rows [lsort -integer -index 0 $rows]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set result {}
  foreach entry $rows {
    lassign $entry y0 y1 x0 x1 row
    set taken {}
    foreach box $fixed {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $y1 && $by1 > $y0 && $bx0 < $x1 && $bx1 > $x0} {
        lappend taken [list $bx0 $bx1]
      }
    }
    set start $x0
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span bx0 bx1
      if {$bx0 > $start} {
        lappend result [list $y0 $start $bx0 $row]
      }
      set start [expr {max($start, $bx1)}]
    }
    if {$start < $x1} {
      lappend result [list $y0 $start $x1 $row]
    }
  }
  return $result
}

# The cluster's rows as widths in sites
proc spares::row_widths {db site_width} {
  variable layout
  set widths {}
  foreach line $layout {
    set width 0
    foreach {kind name} $line {
      incr width [expr {[[master $db $kind] getWidth] / $site_width}]
    }
    lappend widths $width
  }
  return $widths
}

# Try to fit a cluster whose lower left corner is at row index first and x
# (database units). Returns the x of each cluster row, or an empty list.
proc spares::fit {rows_by_y ys first x widths site_width taken} {
  set places {}
  for {set line 0} {$line < [llength $widths]} {incr line} {
    set index [expr {$first + $line}]
    if {$index >= [llength $ys]} {
      return {}
    }
    set y [lindex $ys $index]
    set need [expr {[lindex $widths $line] * $site_width}]
    set found 0
    foreach span [dict get $rows_by_y $y] {
      lassign $span x0 x1 row
      # Snap to the row's site grid
      set origin [[$row getBBox] xMin]
      set sx [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
      if {$sx >= $x0 && $sx + $need <= $x1} {
        set found 1
        break
      }
    }
    if {!$found} {
      return {}
    }
    foreach box $taken {
      lassign $box tx0 ty tx1
      if {$ty == $y && $tx0 < $sx + $need && $tx1 > $sx} {
        return {}
      }
    }
    lappend places [list $y $sx $row]
  }
  return $places
}

# Width of the row segment at y that holds x
proc spares::segment_width {segments y x} {
  foreach segment [dict get $segments $y] {
    lassign $segment x0 x1
    if {$x >= $x0 && $x < $x1} {
      return [expr {$x1 - $x0}]
    }
  }
  error "spares: no row segment at y $y holds x $x"
}

proc spares::insert {} {
  variable prefix
  variable pitch
  variable layout
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set first_row [lindex [$block getRows] 0]
  set site_width [[$first_row getSite] getWidth]
  set row_height [[$first_row getSite] getHeight]

  # Rows and their free spans, keyed by y
  set rows_by_y [dict create]
  foreach span [free_rows $block] {
    lassign $span y x0 x1 row
    dict lappend rows_by_y $y [list $x0 $x1 $row]
  }
  set ys [lsort -integer [dict keys $rows_by_y]]
  set widths [row_widths $db $site_width]
  set cluster_width [expr {[tcl::mathfunc::max {*}$widths] * $site_width}]
  set cluster_height [expr {[llength $widths] * $row_height}]

  # The grid: columns and rows of pitch, centred on the core
  set step [expr {round($pitch * $dbu)}]
  set columns [expr {int(floor([$core dx] / double($step)))}]
  set lines [expr {int(floor([$core dy] / double($step)))}]
  set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $step) / 2}]
  set y_start [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $step) / 2}]
  # Candidate offsets from a grid point within PBS_SPARE_REACH um, nearest
  # first, two sites and one row apart
  set reach [expr {round($::env(PBS_SPARE_REACH) * $dbu)}]
  set offsets {}
  set row_reach [expr {$reach / $row_height}]
  for {set drow [expr {-$row_reach}]} {$drow <= $row_reach} {incr drow} {
    for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx [expr {2 * $site_width}]} {
      set dy [expr {$drow * $row_height}]
      lappend offsets [list [expr {hypot($dx, $dy)}] $drow $dx]
    }
  }
  set offsets [lsort -real -index 0 $offsets]

  # Row segments as cut around the macros, without taps, keyed by y: the
  # channels between macros are the short ones in the macro bands
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set placed_points {}
  set channels {}
  set taken {}
  set clusters {}
  set dropped 0
  set channel_count 0
  # First pass: grid points whose cluster fits within reach of them, outside
  # the channels (row segments shorter than a pitch)
  # Second pass: a point over a macro, or in a channel, gives the nearest
  # channel within half a pitch one cluster at the channel's middle, so that
  # a channel, a few um wide, takes about the share of the grid its area has
  foreach pass {grid channel} {
    for {set j 0} {$j < $lines} {incr j} {
      for {set i 0} {$i < $columns} {incr i} {
        set key "$i,$j"
        if {$pass eq "channel" && $key in $placed_points} {
          continue
        }
        set cx [expr {$x_start + $i * $step}]
        set cy [expr {$y_start + $j * $step}]
        set centre_row [expr {int(round(($cy - $cluster_height / 2 - [lindex $ys 0]) / double($row_height)))}]
        if {$pass eq "channel"} {
          set y [lindex $ys [expr {max(0, min([llength $ys] - 1, $centre_row))}]]
          set channel {}
          set channel_distance {}
          foreach segment [dict get $segments $y] {
            lassign $segment x0 x1
            set distance [expr {abs(($x0 + $x1) / 2 - $cx)}]
            if {$distance <= $step / 2 && ($channel_distance eq "" || $distance < $channel_distance)} {
              set channel $segment
              set channel_distance $distance
            }
          }
          if {![llength $channel]} {
            incr dropped
            continue
          }
          # The channel's extent: the rows above and below with a segment
          # of the same ends
          lassign $channel x0 x1
          set index [lsearch -exact -integer $ys $y]
          set low $index
          while {$low > 0 && [list $x0 $x1] in [dict get $segments [lindex $ys [expr {$low - 1}]]]} {
            incr low -1
          }
          set high $index
          while {$high < [llength $ys] - 1 && [list $x0 $x1] in [dict get $segments [lindex $ys [expr {$high + 1}]]]} {
            incr high
          }
          set identity [list $x0 $x1 $low]
          if {$identity in $channels} {
            incr dropped
            continue
          }
          lappend channels $identity
          # The cluster stands at the channel's middle
          set cx [expr {($x0 + $x1) / 2}]
          set centre_row [expr {($low + $high + 1 - [llength $widths]) / 2}]
        }
        set best {}
        foreach offset $offsets {
          lassign $offset distance drow dx
          set first [expr {$centre_row + $drow}]
          if {$first < 0} {
            continue
          }
          set x [expr {$cx + $dx - $cluster_width / 2}]
          set places [fit $rows_by_y $ys $first $x $widths $site_width $taken]
          if {[llength $places]} {
            set best $places
            break
          }
        }
        if {![llength $best]} {
          if {$pass eq "channel"} {
            incr dropped
          }
          continue
        }
        # A grid point that fits in a channel waits for the second pass,
        # which centres the channel's cluster
        lassign [lindex $best 0] y sx
        if {$pass eq "grid" && [segment_width $segments $y $sx] < $step} {
          continue
        }
        lappend placed_points $key
        if {$pass eq "channel"} {
          incr channel_count
        }
        foreach place $best line_width $widths {
          lassign $place y sx row
          lappend taken [list $sx $y [expr {$sx + $line_width * $site_width}]]
        }
        lappend clusters $best
      }
    }
  }

  # Create the cells, tie every input and set the attributes
  set index 0
  set cells 0
  foreach places $clusters {
    set tag [format "%sc%02d_" $prefix $index]
    set tie_net [odb::dbNet_create $block ${tag}lo]
    if {$tie_net eq "NULL"} {
      error "spares: cannot create net ${tag}lo"
    }
    foreach line $layout place $places {
      lassign $place y sx row
      set x $sx
      foreach {kind name} $line {
        set master [master $db $kind]
        set inst [odb::dbInst_create $block $master ${tag}$name]
        if {$inst eq "NULL"} {
          error "spares: cannot create ${tag}$name"
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          set iterm [$inst findITerm [$mterm getName]]
          if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $tie_net
          } elseif {$kind eq "TIELOx1"} {
            $iterm connect $tie_net
          }
        }
        if {$kind ne "TIELOx1"} {
          incr cells
        }
      }
    }
    incr index
  }
  # Join the supplies before dont_touch, which global_connect skips
  global_connect
  foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]] && ![string match DFF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match ${prefix}* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }

  puts [format "spares: %d clusters of %d cells (%d spare cells) on a %.1f um grid of %d x %d points, %d of them moved into channels, %d points over macros dropped" \
          $index [expr {$cells / max($index, 1)}] $cells $pitch $columns $lines $channel_count $dropped]
}

spares::insert

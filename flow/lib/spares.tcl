# boxes that no spare may touch: each macro with its halo, and the hard blockages
proc spare_keepouts {halo_x halo_y} {
  set block [ord::get_db_block]
  set dx [ord::microns_to_dbu $halo_x]
  set dy [ord::microns_to_dbu $halo_y]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc box_overlaps {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      return 1
    }
  }
  return 0
}

# rows of the logic area: the core less the keep-outs, each row as {row x0 y0 x1 y1}
proc spare_rows {keepouts} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {![box_overlaps $keepouts [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $rows] == 0} {
    error "spares: no row outside the macros, halos and blockages"
  }
  return $rows
}

# a cluster's cells in one row near x and y, clear of the clusters before it;
# returns {row left} or nothing when no row lies within limit
proc spare_slot {rows placed x y width limit} {
  set candidates {}
  foreach item $rows {
    lassign $item row x0 y0 x1 y1
    if {$x1 - $x0 < $width} {
      continue
    }
    set site [[$row getSite] getWidth]
    set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
    set left [expr {$x0 + (($left - $x0) / $site) * $site}]
    set shift [expr {abs($left + $width / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
    if {$shift <= $limit && ![box_overlaps $placed $left $y0 [expr {$left + $width}] $y1]} {
      lappend candidates [list $shift $row $left]
    }
  }
  if {[llength $candidates] == 0} {
    return {}
  }
  return [lrange [lindex [lsort -real -index 0 $candidates] 0] 1 2]
}

# cells: {master count ...}, the gates and flops of one cluster, placed at the
# points of a grid of pitch um over the logic area. Every input is tied low but
# the flops' RESET_B, which is tied high so that they hold 0, and a tie cell
# drives at most eight pins, the kit's fanout limit.
proc place_spare_clusters {cells pitch halo_x halo_y} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set keepouts [spare_keepouts $halo_x $halo_y]
  set rows [spare_rows $keepouts]

  # the cluster's masters, its ties and its width
  set masters {}
  foreach {name count} $cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no cell $name"
    }
    lappend masters {*}[lrepeat $count $master]
  }
  set low 0
  set high 0
  foreach master $masters {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        if {[$mterm getName] eq "RESET_B"} {
          incr high
        } else {
          incr low
        }
      }
    }
  }
  set ties [concat [lrepeat [expr {($low + 7) / 8}] [$db findMaster sg13g2_tielo]] \
    [lrepeat [expr {($high + 7) / 8}] [$db findMaster sg13g2_tiehi]]]
  set width 0
  foreach master [concat $masters $ties] {
    incr width [$master getWidth]
  }

  # grid centred on the logic area
  set xs [concat {*}[lmap item $rows {list [lindex $item 1] [lindex $item 3]}]]
  set ys [concat {*}[lmap item $rows {list [lindex $item 2] [lindex $item 4]}]]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set step [ord::microns_to_dbu $pitch]
  set columns [expr {int(ceil(double($right - $left) / $step))}]
  set lines [expr {int(ceil(double($top - $bottom) / $step))}]
  set x_start [expr {$left + ($right - $left - ($columns - 1) * $step) / 2}]
  set y_start [expr {$bottom + ($top - $bottom - ($lines - 1) * $step) / 2}]

  # a point inside a macro or its halo gets no cluster
  set cluster 0
  set placed {}
  set centres {}
  set area 0.0
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x_start + $column * $step}]
      set y [expr {$y_start + $line * $step}]
      set slot [spare_slot $rows $placed $x $y $width [expr {$step / 4}]]
      if {$slot eq ""} {
        continue
      }
      lassign $slot row at
      set row_box [$row getBBox]
      lappend placed [list $at [$row_box yMin] [expr {$at + $width}] [$row_box yMax]]
      lappend centres [list [expr {$at + $width / 2}] [expr {([$row_box yMin] + [$row_box yMax]) / 2}]]

      set pins {low {} high {}}
      set cluster_cells {}
      set tie_cells {}
      set index 0
      foreach master [concat $masters $ties] {
        set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
        $inst setOrient [$row getOrient]
        $inst setLocation $at [$row_box yMin]
        $inst setPlacementStatus FIRM
        lappend cluster_cells $inst
        set at [expr {$at + [$master getWidth]}]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
            dict lappend pins [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? "high" : "low"}] $iterm
          }
        }
        if {$master in $ties} {
          lappend tie_cells $inst
        }
        incr index
      }

      # each tie takes the next eight pins of its level
      set tie_index 0
      foreach inst $tie_cells {
        set level [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi" ? "high" : "low"}]
        set net [odb::dbNet_create $block spare_tie_${cluster}_$tie_index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $net
          }
        }
        foreach iterm [lrange [dict get $pins $level] 0 7] {
          $iterm connect $net
        }
        dict set pins $level [lrange [dict get $pins $level] 8 end]
        $net setDoNotTouch 1
        incr tie_index
      }
      foreach inst $cluster_cells {
        $inst setDoNotTouch 1
      }
      incr cluster
    }
  }
  if {$cluster == 0} {
    error "spares: no grid point has room for a cluster"
  }

  # reach: the longest Manhattan distance from the logic area to the nearest
  # cluster, sampled every 10 um along every fourth row
  set reach 0
  set farthest {0 0}
  set sample [ord::microns_to_dbu 10.0]
  set index 0
  foreach item $rows {
    if {[incr index] % 4} {
      continue
    }
    lassign $item row x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    for {set x $x0} {$x <= $x1} {incr x $sample} {
      set nearest inf
      foreach centre $centres {
        set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
      }
      if {$nearest > $reach} {
        set reach $nearest
        set farthest [list $x $y]
      }
    }
  }
  set size [expr {[llength $masters] + [llength $ties]}]
  puts [format "spares: %d clusters of %d cells with %d ties, %d cells, %.0f um2, grid %d x %d at a pitch of %.1f um, reach %.1f um at (%.2f, %.2f)" \
    $cluster $size [llength $ties] [expr {$cluster * $size}] $area $columns $lines $pitch [ord::dbu_to_microns $reach] \
    {*}[lmap value $farthest {ord::dbu_to_microns $value}]]
}

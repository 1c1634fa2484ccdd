proc fix_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# pin order file: a header line, then one interface a row with its pins in the order of
# rising coordinate along the edge. A bus name[a:b] runs from bit a to bit b.
set pin_order_header {side layer start pitch clearance interface pins}

proc read_pin_order {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set rows {}
  set header_seen 0
  foreach line $lines {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
      continue
    }
    if {!$header_seen} {
      if {[lrange $line 0 end] ne $::pin_order_header} {
        error "$path: the header is not \"$::pin_order_header\""
      }
      set header_seen 1
      continue
    }
    if {[llength $line] < 7} {
      error "$path: short row \"$line\""
    }
    lassign $line side layer start pitch clearance interface
    if {$side ni {north south west east}} {
      error "$path: $interface has no edge \"$side\""
    }
    if {!(($start eq "+" || [string is double -strict $start]) && ($pitch eq "-" || [string is double -strict $pitch])
          && [string is double -strict $clearance])} {
      error "$path: $interface has a start, pitch or clearance that is not a number"
    }
    set pins {}
    foreach item [lrange $line 6 end] {
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> base from to]} {
        set step [expr {$to >= $from ? 1 : -1}]
        for {set bit $from} {$bit != $to + $step} {incr bit $step} {
          lappend pins "$base\[$bit\]"
        }
      } else {
        lappend pins $item
      }
    }
    lappend rows [dict create side $side layers [split $layer +] start $start pitch $pitch \
      clearance $clearance interface $interface pins $pins]
  }
  if {!$header_seen} {
    error "$path: no header"
  }
  return $rows
}

# a slot is taken inside a keep-out, within 0.96 um of a pin on its layer, or within
# the clearance of either pin
proc pin_slot_free {placed keepouts side layer position clearance} {
  foreach {edge low high} $keepouts {
    if {$edge eq $side && $position >= $low - 0.001 && $position <= $high + 0.001} {
      return 0
    }
  }
  foreach pin $placed {
    lassign $pin edge other coordinate other_clearance
    if {$edge ne $side} {
      continue
    }
    set distance [expr {abs($coordinate - $position)}]
    if {($other eq $layer && $distance < 0.959) || $distance < max($clearance, $other_clearance) - 0.001} {
      return 0
    }
  }
  return 1
}

# every port from the order file, rows in file order: a row with a number starts exactly
# there, a row with + goes on after the row before it on the same edge, and a row of two
# layers puts a pin of each at every position
proc place_pin_order {path keepouts width height} {
  set rows [read_pin_order $path]
  set ports [lsort [lmap port [get_ports *] {get_name $port}]]
  set listed [concat {*}[lmap row $rows {dict get $row pins}]]
  foreach pin $listed {
    if {$pin ni $ports} {
      error "$path: $pin is no port"
    }
  }
  if {[llength [lsort -unique $listed]] != [llength $listed]} {
    error "$path: a port is listed twice"
  }
  foreach port $ports {
    if {$port ni $listed} {
      error "$path: port $port has no place"
    }
  }

  set placed {}
  set cursor [dict create]
  foreach row $rows {
    dict with row {}
    if {$start eq "+"} {
      if {![dict exists $cursor $side]} {
        error "$path: $interface goes on after no row on the $side edge"
      }
      set position [dict get $cursor $side]
      set exact 0
    } else {
      set position $start
      if {$start < 0} {
        set position [expr {($side in {north south} ? $width : $height) + $start}]
      }
      set exact 1
    }
    set index 0
    set first ""
    foreach pin $pins {
      while {![pin_slot_free $placed $keepouts $side [lindex $layers $index] $position $clearance]} {
        if {$exact || $pitch eq "-"} {
          error [format "%s: %s cannot take %.2f um on the %s edge" $path $pin $position $side]
        }
        if {[incr index] == [llength $layers]} {
          set index 0
          set position [expr {round(($position + $pitch) * 1000) / 1000.0}]
        }
      }
      set length [expr {$side in {north south} ? $width : $height}]
      if {$position < 0 || $position > $length} {
        error [format "%s: %s falls off the %s edge at %.2f um" $path $pin $side $position]
      }
      set layer [lindex $layers $index]
      set location [dict get [dict create north [list $position $height] south [list $position 0] \
        west [list 0 $position] east [list $width $position]] $side]
      place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
      lappend placed [list $side $layer $position $clearance]
      if {$first eq ""} {
        set first $position
      }
      set exact 0
    }
    dict set cursor $side $position
    puts [format "pins %s %s: %d on %s from %.2f to %.2f um" $side $interface [llength $pins] [join $layers +] $first $position]
  }
}

# cells whose names match a pattern, with the logic that drives nothing but them
# and the BIST pins of their memory
proc memory_logic {patterns memory} {
  set members [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set members [$inst getName] $inst
        break
      }
    }
  }
  if {[dict size $members] == 0} {
    error "placement: no cell named $patterns"
  }
  set queue [dict values $members]
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        continue
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || [dict exists $members [$driver getName]] || [$driver isFixed]} {
        continue
      }
      set master [$driver getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match {sg13g2_*lgcp*} [$master getName]]} {
        continue
      }
      set own 1
      foreach output [$driver getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]
              && !([$load getInst] eq $memory && [string match *BIST* [[$load getMTerm] getName]])} {
            set own 0
          }
        }
        if {[llength [[$output getNet] getBTerms]]} {
          set own 0
        }
      }
      if {$own} {
        dict set members [$driver getName] $driver
        lappend queue $driver
      }
    }
  }
  return [dict values $members]
}

# a region along the pin edge of a memory that holds the cells given, as deep
# as they need at the density given, starting at the memory's halo
proc place_at_pin_row {name memory cells density halo} {
  set block [ord::get_db_block]
  set box [$memory getBBox]
  set pins_low 0
  set pins_high 0
  foreach iterm [$memory getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMax] - [$box yMin] < [$box yMax] - [$pin yMin]} {
      incr pins_low
    } else {
      incr pins_high
    }
  }

  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set row_height 3.78
  set width [ord::dbu_to_microns [$box dx]]
  set depth [expr {$row_height * ceil($area / ($width * $density * $row_height))}]
  if {$pins_low > $pins_high} {
    set top [expr {[ord::dbu_to_microns [$box yMin]] - $halo}]
    set bottom [expr {$top - $depth}]
  } else {
    set bottom [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]
    set top [expr {$bottom + $depth}]
  }

  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$box xMin] [ord::microns_to_dbu $bottom] [$box xMax] [ord::microns_to_dbu $top]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "placement: %s, %d cells of %.0f um2 between y %.2f and %.2f um along %s" \
    $name [llength $cells] $area $bottom $top [$memory getName]]
  return [list $bottom $top]
}

# the movable cells whose names match one of the patterns and that no region holds yet
proc unit_cells {patterns} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend cells $inst
        break
      }
    }
  }
  if {[llength $cells] == 0} {
    error "placement: no cell named $patterns"
  }
  return $cells
}

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# a rectangle less the rectangles that cut into it, as rectangles in columns
proc boxes_without {box holes} {
  lassign $box left bottom right top
  set xs [list $left $right]
  foreach hole $holes {
    foreach x [list [lindex $hole 0] [lindex $hole 2]] {
      if {$x > $left && $x < $right} {
        lappend xs $x
      }
    }
  }
  set xs [lsort -real -unique $xs]
  set boxes {}
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x0 [lindex $xs $i-1]
    set x1 [lindex $xs $i]
    set cuts {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 < $x1 && $hx1 > $x0 && $hy0 < $top && $hy1 > $bottom} {
        lappend cuts [list [expr {max($hy0, $bottom)}] [expr {min($hy1, $top)}]]
      }
    }
    set y $bottom
    foreach cut [lsort -real -index 0 $cuts] {
      lassign $cut y0 y1
      if {$y0 > $y} {
        lappend boxes [list $x0 $y $x1 $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $top} {
      lappend boxes [list $x0 $y $x1 $top]
    }
  }
  return $boxes
}

# a region of one or more boxes in um that holds the cells given, which the
# patterns of their unit name for the record of the placement
proc confine_cells {name boxes cells patterns} {
  dict set ::region_units $name $patterns
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  set room 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  set area [cell_area $cells]
  puts [format "placement: %s, %d cells of %.0f um2 in %d boxes of %.0f um2 (%.1f%%), %s" \
    $name [llength $cells] $area [llength $boxes] $room [expr {100.0 * $area / $room}] \
    [join [lmap box $boxes {format "(%.2f %.2f %.2f %.2f)" {*}$box}] " "]]
}

# the regions guide global placement alone: the detailed placer keeps every
# cell outside a group out of its region, which would keep the clock tree's
# and repair's buffers away from the registers they serve. Each region's
# boxes and unit patterns are written for the floorplan check, then the
# regions go
proc release_regions {path} {
  set block [ord::get_db_block]
  set file [open $path w]
  foreach region [$block getRegions] {
    set name [$region getName]
    set boxes [lmap box [$region getBoundaries] {
      list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
    }]
    set patterns [expr {[dict exists $::region_units $name] ? [dict get $::region_units $name] : {}}]
    puts $file [list $name $patterns $boxes]
  }
  close $file
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  puts "placement: regions written to $path and released"
}

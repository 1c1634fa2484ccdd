source [file dirname [info script]]/layout.tcl
source [file dirname [info script]]/../../flow/lib/scan.tcl
read_layout

set halo_x 10.0
set halo_y 5.04

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# cell and memory area of a synthesized netlist; with scan, each flop counts at
# the area of the scan twin that replaces it after the floorplan
proc netlist_area {netlist scan} {
  if {![file exists $netlist]} {
    fail "no synthesized netlist $netlist"
    finish utilization
  }
  set cells 0.0
  set memories 0.0
  set unknown {}
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S} $line -> cell]} {
      continue
    }
    if {$scan && [info exists ::scan_twin($cell)]} {
      set cell $::scan_twin($cell)
    }
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      lappend unknown $cell
    } elseif {[$master isBlock]} {
      set memories [expr {$memories + [master_area $master]}]
    } else {
      set cells [expr {$cells + [master_area $master]}]
    }
  }
  close $file
  if {[llength $unknown]} {
    fail "cells without a LEF in $netlist: [lsort -unique $unknown]"
  }
  if {$cells == 0.0} {
    fail "no cells read from $netlist"
    finish utilization
  }
  return [list $cells $memories]
}

# standard cells of the final layout whose centre lies in a box, fill left out,
# as {all spares count_of_spares}
proc placed_area {x0 y0 x1 y1} {
  set all 0.0
  set spares 0.0
  set count 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
      continue
    }
    lassign [box_um [$inst getBBox]] left bottom right top
    set x [expr {($left + $right) / 2}]
    set y [expr {($bottom + $top) / 2}]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
    set all [expr {$all + [master_area $master]}]
    if {[string match spare_* [$inst getName]]} {
      set spares [expr {$spares + [master_area $master]}]
      incr count
    }
  }
  return [list $all $spares $count]
}

# the outline is one rectangle
set file [open $::env(DEF)]
while {[gets $file line] >= 0 && ![regexp {^DIEAREA(.*);} $line -> points]} {}
close $file
if {[regexp -all {\(} $points] != 2} {
  fail "the die is not a rectangle: $points"
}
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
  }
}
lassign [placed_area $core_left $core_bottom $core_right $core_top] placed spare_area spares

# slice: the synthesized netlist at 52% +- 1 point of the fixed core
proc check_slice {} {
  set target 52.0
  set tolerance 1.0
  set core_area [expr {($::core_right - $::core_left) * ($::core_top - $::core_bottom)}]
  lassign [netlist_area $::env(SYNTH_NETLIST) 0] cells memories
  set synthesized [expr {$cells + $memories}]
  set netlist [expr {100.0 * $synthesized / $core_area}]
  set final [expr {100.0 * ($::placed + $::macro_area) / $core_area}]
  set message [format "utilization %.2f%% of the synthesized netlist (%.0f um2 in the %.2f x %.2f um core), %.2f%% with %d spares (%.0f um2), target %.0f%% +- %.0f point; final layout %.2f%%, %.2f%% without spares" \
    $netlist $synthesized [expr {$::core_right - $::core_left}] [expr {$::core_top - $::core_bottom}] \
    [expr {100.0 * ($synthesized + $::spare_area) / $core_area}] $::spares $::spare_area $target $tolerance \
    $final [expr {100.0 * ($::placed - $::spare_area + $::macro_area) / $core_area}]]
  if {abs($netlist - $target) <= $tolerance} {
    pass $message
  } else {
    fail $message
  }

  # the outline set at the RTL freeze: the die's width, and whole rows at 52%
  # of the synthesized netlist with the rails' inset at both edges
  set row_height 3.78
  set rail_inset 0.42
  set width [expr {$::die_right - $::die_left}]
  set height [expr {$::die_top - $::die_bottom}]
  set frozen [expr {ceil($synthesized / ($target / 100.0) / $width / $row_height) * $row_height + 2 * $rail_inset}]
  set message [format "outline %.2f x %.2f um (%.0f um2), at 52%% of the synthesized netlist %.2f x %.2f um (%.0f um2)" \
    $width $height [expr {$width * $height}] $width $frozen [expr {$width * $frozen}]]
  if {abs($height - $frozen) <= 0.005} {
    pass $message
  } else {
    fail $message
  }
}

# top: the die set at 2.2's freeze, and the strip over the slices in
# whole rows, where the final layout's placed cells (every class but fill and
# decap) fill at most 55% of the rows outside the memories and their halos
proc check_top {} {
  set width [expr {$::die_right - $::die_left}]
  set height [expr {$::die_top - $::die_bottom}]
  set message [format "die %.2f x %.2f um, frozen 3760.32 x 1278.48 um" $width $height]
  if {abs($width - 3760.32) > 0.005 || abs($height - 1278.48) > 0.005} {
    fail $message
  } else {
    pass $message
  }

  set strip_bottom 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "caf_slice"} {
      set strip_bottom [expr {max($strip_bottom, [um [[$inst getBBox] yMax]])}]
    }
  }
  if {$strip_bottom == 0.0} {
    fail "no caf_slice in the layout"
    return
  }
  set row_height 3.78
  set core_width [expr {$::core_right - $::core_left}]
  set strip [expr {$core_width * ($::core_top - $strip_bottom)}]
  set kept 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "caf_slice"} {
      continue
    }
    lassign [box_um [$inst getBBox]] left bottom right top
    set left [expr {max($left - $::halo_x, $::core_left)}]
    set right [expr {min($right + $::halo_x, $::core_right)}]
    set bottom [expr {max($bottom - $::halo_y, $strip_bottom)}]
    set top [expr {min($top + $::halo_y, $::core_top)}]
    set kept [expr {$kept + max(0.0, $right - $left) * max(0.0, $top - $bottom)}]
  }
  set logic [expr {$strip - $kept}]

  set limit 55.0
  set placed 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
      continue
    }
    lassign [box_um [$inst getBBox]] left bottom right top
    if {($bottom + $top) / 2 > $strip_bottom} {
      set placed [expr {$placed + [master_area $master]}]
    }
  }
  set rows [expr {int(floor(($::core_top - $strip_bottom) / $row_height))}]
  set needed [expr {int(ceil(($placed / ($limit / 100.0) + $kept) / ($core_width * $row_height)))}]
  set density [expr {100.0 * $placed / $logic}]
  set message [format "strip of %d whole rows: the final layout's %.0f um2 of placed cells fill %.2f%% of the %.0f um2 outside the memories and halos, against %.0f%%, which needs %d rows" \
    $rows $placed $density $logic $limit $needed]
  if {$density <= $limit} {
    pass $message
  } else {
    fail $message
  }
}

if {$level eq "kluang_caf"} {
  check_top
} else {
  check_slice
}

finish utilization

source [file dirname [info script]]/../flow/lib/kit.tcl
source [file dirname [info script]]/../flow/lib/scan.tcl

set level caf_slice
set netlist $::env(BUILD_DIR)/1_synth.v
set def $::env(DEF)
set chains 4
set utilization_target 52.0
set utilization_margin 1.5
set halo_x 10.0
set halo_y 5.04
set tolerance 0.5

read_kit_lefs $::env(MACROS)
read_def $def
set block [ord::get_db_block]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# scan chains, followed through the buffers and inverter pairs that repair put in
proc chain_nets {net {inverted 0}} {
  set nets [list [list $net $inverted]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match {sg13g2_buf_*} $master]} {
      set output [[$inst findITerm X] getNet]
    } elseif {[string match {sg13g2_inv_*} $master]} {
      set output [[$inst findITerm Y] getNet]
    } else {
      continue
    }
    if {$output ne "NULL"} {
      lappend nets {*}[chain_nets $output [expr {$inverted ^ [string match {sg13g2_inv_*} $master]}]]
    }
  }
  return $nets
}

proc chain_loads {net} {
  set loads {}
  foreach item [chain_nets $net] {
    lassign $item each inverted
    if {!$inverted} {
      lappend loads {*}[$each getITerms]
    }
  }
  return $loads
}

proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {/ \\/} $name]]
  }
  return $inst
}

lassign [box_um $die] die_left die_bottom die_right die_top

# utilization of the synthesized netlist in the outline
set area 0.0
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S} $line -> cell]} {
    set master [[ord::get_db] findMaster $cell]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
close $file
set utilization [expr {100.0 * $area / (($die_right - $die_left) * ($die_top - $die_bottom))}]
puts [format "utilization %.2f%% of %.2f x %.2f um" $utilization [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}]]
if {abs($utilization - $utilization_target) > $utilization_margin} {
  fail [format "utilization %.2f%% is not %.1f%% +- %.1f" $utilization $utilization_target $utilization_margin]
}

# memories: reference north-west in R0, rover on the south edge in MX
set ref_mem [find_instance $block u_ref_mem/u_macro]
set rover_mem [find_instance $block u_rover_mem/u_macro]
if {$ref_mem eq "NULL" || $rover_mem eq "NULL"} {
  fail "memories u_ref_mem/u_macro and u_rover_mem/u_macro not found"
} else {
  lassign [box_um [$ref_mem getBBox]] ref_left ref_bottom ref_right ref_top
  lassign [box_um [$rover_mem getBBox]] rover_left rover_bottom rover_right rover_top
  if {[$ref_mem getOrient] ne "R0"} {
    fail "u_ref_mem is [$ref_mem getOrient], not R0"
  }
  if {abs($ref_top - $die_top) > $tolerance || abs($ref_left - $die_left) > $tolerance} {
    fail "u_ref_mem is not at the north-west corner"
  }
  if {[$rover_mem getOrient] ne "MX"} {
    fail "u_rover_mem is [$rover_mem getOrient], not MX"
  }
  if {abs($rover_bottom - $die_bottom) > $tolerance} {
    fail "u_rover_mem is not on the south edge"
  }
}

# keep-outs around the memories
foreach macro [list $ref_mem $rover_mem] {
  if {$macro eq "NULL"} {
    continue
  }
  lassign [box_um [$macro getBBox]] left bottom right top
  set left [expr {$left - $halo_x}]
  set right [expr {$right + $halo_x}]
  set bottom [expr {$bottom - $halo_y}]
  set top [expr {$top + $halo_y}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $right - 0.01 && $x1 > $left + 0.01 && $y0 < $top - 0.01 && $y1 > $bottom + 0.01} {
      incr intruders
    }
  }
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    if {$x0 < $right - 0.01 && $x1 > $left + 0.01 && $y0 < $top - 0.01 && $y1 > $bottom + 0.01} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells or rows inside the keep-out of [$macro getName]"
  }
}

# pin sides
set west_heights [dict create]
set east_heights [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  lassign [box_um [[lindex $pins 0] getBBox]] x0 y0 x1 y1
  if {[string match ch_in_* $name]} {
    if {$x0 > $die_left + $tolerance} {
      fail "port $name is not on the west edge"
    }
    dict set west_heights [string range $name 6 end] [expr {($y0 + $y1) / 2}]
  } elseif {[string match ch_out_* $name]} {
    if {$x1 < $die_right - $tolerance} {
      fail "port $name is not on the east edge"
    }
    dict set east_heights [string range $name 7 end] [expr {($y0 + $y1) / 2}]
  } else {
    if {$y1 < $die_top - $tolerance} {
      fail "port $name is not on the north edge"
    } elseif {$ref_mem ne "NULL" && $x0 < $ref_right} {
      fail "port $name lies over u_ref_mem, west of the port column"
    }
  }
}
dict for {suffix y} $west_heights {
  if {![dict exists $east_heights $suffix] || abs([dict get $east_heights $suffix] - $y) > 0.01} {
    fail "ch_in_$suffix and ch_out_$suffix are not at the same height"
  }
  if {$ref_mem ne "NULL" && ($y > $ref_bottom || $y < $rover_top)} {
    fail "ch_in_$suffix is not between the memories"
  }
}

# supply pins and layers of the grid
set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend grid_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
set grid_layers [lsort -unique $grid_layers]
puts "grid layers: $grid_layers"
foreach layer $grid_layers {
  if {$layer ni {Metal1 Metal5 TopMetal1}} {
    fail "grid shapes on $layer"
  }
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL"} {
    fail "no supply pin $supply"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        fail "supply pin $supply on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        fail "port [$bterm getName] on TopMetal2"
      }
    }
  }
}
set place_script [file dirname [info script]]/../flow/$level/place.tcl
set file [open $place_script]
set text [read $file]
close $file
if {![regexp {set_routing_layers -signal (\w+)-(\w+)} $text -> lowest highest] || $highest ne "TopMetal1"} {
  fail "signal routing does not end on TopMetal1 in $place_script"
}

# scan chains
set on_chain [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set finish [$block findBTerm "scan_out\[$chain\]"]
  if {$start eq "NULL" || $finish eq "NULL"} {
    fail "chain $chain has no ports"
    continue
  }
  set net [$start getNet]
  set clocks {}
  set rising_seen 0
  set last ""
  set length 0
  while {1} {
    set next ""
    foreach iterm [chain_loads $net] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [$iterm getInst]
        break
      }
    }
    if {$next eq ""} {
      break
    }
    if {[dict exists $on_chain [$next getName]]} {
      fail "chain $chain runs into [$next getName] twice"
      break
    }
    dict set on_chain [$next getName] $chain
    lassign [clock_root [$next findITerm CLK]] clock inverted
    lappend clocks $clock
    if {$inverted && $rising_seen} {
      fail "chain $chain has a falling-edge flop [$next getName] behind a rising-edge one"
    }
    set rising_seen [expr {$rising_seen || !$inverted}]
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  set clocks [lsort -unique $clocks]
  puts "chain $chain: $length flops on $clocks"
  if {$length == 0} {
    fail "chain $chain is empty"
    continue
  }
  if {[llength $clocks] != 1} {
    fail "chain $chain spans clocks $clocks"
  }
  if {[is_sync_first_stage $last]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  set reaches [expr {[list [$finish getNet] 0] in [chain_nets [[$last findITerm Q] getNet]]}]
  if {!$reaches} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
}
set unchained 0
foreach inst [scan_flops] {
  if {![dict exists $on_chain [$inst getName]]} {
    incr unchained
  }
}
if {$unchained > 0} {
  fail "$unchained scan flops are on no chain"
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"

source [file dirname [info script]]/../flow/lib/kit.tcl
source [file dirname [info script]]/../flow/lib/scan.tcl
source [file dirname [info script]]/../flow/lib/floorplan.tcl

set level $::env(LEVEL)
set def $::env(DEF)
set halo_x 10.0
set halo_y 5.04
set tolerance 0.5

read_kit_lefs $::env(MACROS)
if {$level eq "kluang_caf"} {
  read_lef $::env(SLICE_LEF)
}
read_def $def
set block [ord::get_db_block]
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

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {/ \\/} $name]]
  }
  if {$inst eq "NULL"} {
    fail "instance $name not found"
  }
  return $inst
}

proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port [$bterm getName] has no pin"
    return {}
  }
  return [box_um [[lindex $pins 0] getBBox]]
}

lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]

# memories and blocks: orientation and edges

proc check_macro {name orient edges {margin 0.5} {facing ""}} {
  set inst [find_instance $name]
  if {$inst eq "NULL"} {
    return
  }
  if {[$inst getOrient] ne $orient} {
    fail "$name is [$inst getOrient], not $orient"
  }
  lassign [box_um [$inst getBBox]] left bottom right top

  # the side its signal pins face, from where they lie in the placed macro
  if {$facing ne ""} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
      lappend xs [expr {($x0 + $x1) / 2}]
      lappend ys [expr {($y0 + $y1) / 2}]
    }
    if {[llength $xs] == 0} {
      fail "$name has no connected signal pins"
    } else {
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set distances [dict create north [expr {$top - $y}] south [expr {$y - $bottom}] west [expr {$x - $left}] east [expr {$right - $x}]]
      set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
      set message [format "%s: %s, %d signal pins facing %s" $name [$inst getOrient] [llength $xs] $side]
      if {$side ne $facing} {
        fail "$message, not $facing"
      } else {
        puts "PASS $message"
      }
    }
  }
  foreach edge $edges {
    set gap [dict get [dict create \
      north [expr {$::die_top - $top}] south [expr {$bottom - $::die_bottom}] \
      west [expr {$left - $::die_left}] east [expr {$::die_right - $right}]] $edge]
    if {$gap < -$::tolerance || $gap > $margin} {
      fail "$name is not on the $edge edge"
    }
  }
}

# no cell and no row within the halo of a memory
proc check_keepout {name} {
  set inst [find_instance $name]
  if {$inst eq "NULL"} {
    return
  }
  lassign [box_um [$inst getBBox]] left bottom right top
  set left [expr {$left - $::halo_x + 0.01}]
  set right [expr {$right + $::halo_x - 0.01}]
  set bottom [expr {$bottom - $::halo_y + 0.01}]
  set top [expr {$top + $::halo_y - 0.01}]
  set intruders 0
  set boxes {}
  foreach cell [$::block getInsts] {
    if {![[$cell getMaster] isBlock]} {
      lappend boxes [$cell getBBox]
    }
  }
  foreach row [$::block getRows] {
    lappend boxes [$row getBBox]
  }
  foreach box $boxes {
    lassign [box_um $box] x0 y0 x1 y1
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells or rows inside the keep-out of $name"
  }
}

# grid layers, supply pins, and topmetal2 for power alone

proc check_supply_layers {grid_layers pin_layer} {
  set used {}
  set wide {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        lappend used $layer
        if {$layer eq "TopMetal2"} {
          lappend wide [box_um $wire]
        }
      }
    }
  }
  set used [lsort -unique $used]
  puts "grid layers: $used"
  foreach layer $used {
    if {$layer ni $grid_layers} {
      fail "grid shapes on $layer"
    }
  }
  foreach supply {VDD VSS} {
    set bterm [$::block findBTerm $supply]
    if {$bterm eq "NULL"} {
      fail "no supply pin $supply"
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $pin_layer} {
          fail "supply pin $supply on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal2"} {
          fail "signal port [$bterm getName] on TopMetal2"
        }
      }
    }
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      fail "signal net [$net getName] has special wires"
    }
  }

  # topmetal2 lines over 5 um wide keep 5 um from a neighbour beside them for over 50 um
  set count [llength $wide]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $wide $i] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $wide $j] bx0 by0 bx1 by1
      if {min($ay1 - $ay0, $ax1 - $ax0) <= 5.0 && min($by1 - $by0, $bx1 - $bx0) <= 5.0} {
        continue
      }
      set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
      set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
      set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
      if {($run_x > 50.0 && $gap_y > 0 && $gap_y < 5.0) || ($run_y > 50.0 && $gap_x > 0 && $gap_x < 5.0)} {
        fail [format "TopMetal2 lines at (%.1f %.1f) and (%.1f %.1f) closer than 5 um" $ax0 $ay0 $bx0 $by0]
      }
    }
  }
}

proc check_routing_layers {} {
  set script [file dirname [info script]]/../flow/$::level/place.tcl
  set file [open $script]
  set text [read $file]
  close $file
  if {![regexp {set_routing_layers -signal (\w+)-(\w+)} $text -> lowest highest] || $highest ne "TopMetal1"} {
    fail "signal routing does not end on TopMetal1 in $script"
  }
}

# every signal port on the edge and layer of its row in the order file, a row with a
# number at its start, and each pin after the one before it on the edge

proc check_pin_order {} {
  set path [file dirname [info script]]/../flow/$::level/pin_order.txt
  if {[catch {read_pin_order $path} rows]} {
    fail "pin order: $rows"
    return
  }
  set failures $::failures
  set listed {}
  set last [dict create]
  foreach row $rows {
    dict with row {}
    set previous ""
    if {$start eq "+" && [dict exists $last $side]} {
      set previous [dict get $last $side]
    }
    foreach pin $pins {
      lappend listed $pin
      set bterm [$::block findBTerm $pin]
      if {$bterm eq "NULL"} {
        fail "pin order: $pin is no port"
        continue
      }
      lassign [pin_box $bterm] x0 y0 x1 y1
      if {$x0 eq ""} {
        continue
      }
      if {$y1 >= $::die_top - $::tolerance} {
        set edge north
      } elseif {$y0 <= $::die_bottom + $::tolerance} {
        set edge south
      } elseif {$x0 <= $::die_left + $::tolerance} {
        set edge west
      } elseif {$x1 >= $::die_right - $::tolerance} {
        set edge east
      } else {
        set edge none
      }
      set coordinate [expr {$edge in {north south} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
      set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
      if {$edge ne $side} {
        fail "pin order: $pin is on the $edge edge, not $side"
      }
      if {$layer ni $layers} {
        fail "pin order: $pin is on $layer, not [join $layers +]"
      }
      if {$previous eq ""} {
        set expected $start
        if {$start ne "+" && $start < 0} {
          set expected [expr {$side in {north south} ? $::die_right + $start : $::die_top + $start}]
        }
        if {$start ne "+" && abs($coordinate - $expected) > 0.005} {
          fail [format "pin order: %s is at %.2f um, not at its start %.2f" $pin $coordinate $expected]
        }
      } else {
        lassign $previous other other_coordinate other_layer
        if {$coordinate < $other_coordinate - 0.005 || ($coordinate < $other_coordinate + 0.005 && $layer eq $other_layer)} {
          fail [format "pin order: %s at %.2f um does not follow %s at %.2f um" $pin $coordinate $other $other_coordinate]
        }
      }
      set previous [list $pin $coordinate $layer]
    }
    dict set last $side $previous
  }
  set signals 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signals
    if {[$bterm getName] ni $listed} {
      fail "pin order: port [$bterm getName] is not in $path"
    }
  }
  if {$::failures == $failures} {
    puts "PASS pin order: $signals ports in [llength $rows] rows of [file tail [file dirname $path]]/[file tail $path]"
  }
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
    if {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]} {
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

# chains: list of {index clock}; every scan flop of the level must be on one
proc check_chains {chains} {
  set on_chain [dict create]
  foreach item $chains {
    lassign $item chain expected
    set start [$::block findBTerm "scan_in\[$chain\]"]
    set finish [$::block findBTerm "scan_out\[$chain\]"]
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
    if {$clocks ne [list $expected]} {
      fail "chain $chain runs on $clocks, not $expected alone"
    }
    if {[is_sync_first_stage $last]} {
      fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    if {[list [$finish getNet] 0] ni [chain_nets [[$last findITerm Q] getNet]]} {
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
}

# slice: outline at 52% of the synthesized area, memories, pin sides

proc check_slice {} {
  set netlist $::env(BUILD_DIR)/1_synth.v
  set area 0.0
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S} $line -> cell]} {
      set master [[ord::get_db] findMaster $cell]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  close $file
  set utilization [expr {100.0 * $area / ($::die_width * $::die_height)}]
  puts [format "utilization %.2f%% of %.2f x %.2f um" $utilization $::die_width $::die_height]
  if {abs($utilization - 52.0) > 1.5} {
    fail [format "utilization %.2f%% is not 52%% +- 1.5" $utilization]
  }

  check_macro u_ref_mem/u_macro R0 {north west} 0.5 south
  check_macro u_rover_mem/u_macro MX {south} 0.5 north
  check_keepout u_ref_mem/u_macro
  check_keepout u_rover_mem/u_macro
  set ref_mem [find_instance u_ref_mem/u_macro]
  set rover_mem [find_instance u_rover_mem/u_macro]
  if {$ref_mem eq "NULL" || $rover_mem eq "NULL"} {
    return
  }
  lassign [box_um [$ref_mem getBBox]] ref_left ref_bottom ref_right ref_top
  lassign [box_um [$rover_mem getBBox]] rover_left rover_bottom rover_right rover_top

  # channel bus west and east at equal heights between the memories, the rest north of the column
  set west [dict create]
  set east [dict create]
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [pin_box $bterm] x0 y0 x1 y1
    if {$x0 eq ""} {
      continue
    }
    if {[string match ch_in_* $name]} {
      if {$x0 > $::die_left + $::tolerance} {
        fail "port $name is not on the west edge"
      }
      dict set west [string range $name 6 end] [expr {($y0 + $y1) / 2}]
    } elseif {[string match ch_out_* $name]} {
      if {$x1 < $::die_right - $::tolerance} {
        fail "port $name is not on the east edge"
      }
      dict set east [string range $name 7 end] [expr {($y0 + $y1) / 2}]
    } elseif {$y1 < $::die_top - $::tolerance} {
      fail "port $name is not on the north edge"
    } elseif {$x0 < $ref_right} {
      fail "port $name lies over u_ref_mem, west of the port column"
    }
  }
  dict for {suffix y} $west {
    if {![dict exists $east $suffix] || abs([dict get $east $suffix] - $y) > 0.01} {
      fail "ch_in_$suffix and ch_out_$suffix are not at the same height"
    }
    if {$y > $ref_bottom || $y < $rover_top} {
      fail "ch_in_$suffix is not between the memories"
    }
  }

  check_pin_order
  check_supply_layers {Metal1 Metal5 TopMetal1} TopMetal1
  check_routing_layers
  check_chains {{0 clk_core} {1 clk_core} {2 clk_core} {3 clk_core}}
}

# units inside the regions that guided their placement: of the cells that
# carry a unit's name, at least this share must have its centre in the region
set region_share 0.95

proc check_unit_regions {} {
  set path $::env(REGIONS)
  if {![file readable $path]} {
    fail "no region record $path"
    return
  }
  set file [open $path]
  set records [split [string trim [read $file]] \n]
  close $file
  if {[llength $records] == 0} {
    fail "region record $path is empty"
  }
  set insts {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      lappend insts [list [string map {\\ {}} [$inst getName]] $inst]
    }
  }
  foreach record $records {
    lassign $record name patterns boxes
    if {[llength $patterns] == 0 || [llength $boxes] == 0} {
      fail "region $name has no units or no boxes in $path"
      continue
    }
    set total 0
    set inside 0
    foreach pair $insts {
      lassign $pair inst_name inst
      set member 0
      foreach pattern $patterns {
        if {[string match $pattern $inst_name]} {
          set member 1
          break
        }
      }
      if {!$member} {
        continue
      }
      incr total
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
          incr inside
          break
        }
      }
    }
    if {$total == 0} {
      fail "region $name: no cell named $patterns"
      continue
    }
    set share [expr {double($inside) / $total}]
    if {$share < $::region_share} {
      fail [format "region %s: %.1f%% of %d cells inside, under %.0f%%" $name [expr {100 * $share}] $total [expr {100 * $::region_share}]]
    } else {
      puts [format "PASS region %s: %.1f%% of %d cells inside" $name [expr {100 * $share}] $total]
    }
  }
}

# top: slices in a row along the south, memories along the north, pins, taps

proc check_top {} {
  set slices {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "caf_slice"} {
      lappend slices $inst
    }
  }
  set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
  if {[llength $slices] != 4} {
    fail "[llength $slices] slices, not 4"
  }
  set previous ""
  set index 0
  foreach inst $slices {
    if {[$inst getName] ne "u_slice$index"} {
      fail "[$inst getName] is slice $index from the west"
    }
    check_macro [$inst getName] R0 {south} 25.0
    if {$previous ne ""} {
      set channel [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
      if {$channel > 25.0 || $channel < 0} {
        fail [format "channel of %.2f um west of %s" $channel [$inst getName]]
      } else {
        puts [format "PASS channel %s to %s: %.2f um" [$previous getName] [$inst getName] $channel]
      }
    }
    set previous $inst
    incr index
  }

  check_macro u_fir_hist/u_macro R0 {north} 0.5 south
  check_macro u_map0/u_macro R0 {north} 0.5 south
  check_macro u_map1/u_macro R0 {north} 0.5 south
  foreach name {u_fir_hist/u_macro u_map0/u_macro u_map1/u_macro} {
    check_keepout $name
  }
  set spans {}
  foreach name {u_fir_hist/u_macro u_map0/u_macro u_map1/u_macro} {
    set inst [find_instance $name]
    if {$inst ne "NULL"} {
      lassign [box_um [$inst getBBox]] left bottom right top
      lappend spans [list $left $right]
    }
  }
  if {[llength $spans] == 3} {
    lassign $spans fir map0 map1
    set gap [expr {[lindex $map1 0] - [lindex $map0 1]}]
    set centre [expr {([lindex $map1 0] + [lindex $map0 1]) / 2}]
    set pair_west [um [[[lindex $slices 2] getBBox] xMin]]
    set pair_east [um [[[lindex $slices 3] getBBox] xMax]]
    set pair_centre [expr {($pair_west + $pair_east) / 2}]
    puts [format "map gap %.2f um, centred at %.2f over slices 2 and 3 at %.2f" $gap $centre $pair_centre]
    if {abs($gap - 390.0) > 20.0 || abs($centre - $pair_centre) > 10.0} {
      fail "the map memories do not leave 390 um over the channel of slices 2 and 3"
    }
    if {[lindex $fir 1] > [lindex $map0 0]} {
      fail "u_fir_hist is not west of the maps"
    }
  }

  # adc pins west, clk_core at the centre, all else north outside the memories
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [pin_box $bterm] x0 y0 x1 y1
    if {$x0 eq ""} {
      continue
    }
    if {[string match adc_* $name] || $name in {clk_adc rst_adc_n}} {
      if {$x0 > $::die_left + $::tolerance} {
        fail "port $name is not on the west edge"
      }
      continue
    }
    if {$y1 < $::die_top - $::tolerance} {
      fail "port $name is not on the north edge"
      continue
    }
    foreach span $spans {
      if {$x1 > [lindex $span 0] && $x0 < [lindex $span 1]} {
        fail "port $name lies over a memory"
      }
    }
    if {$name eq "clk_core"} {
      set offset [expr {($x0 + $x1) / 2 - $::die_width / 2}]
      if {abs($offset) > 20.0} {
        fail [format "clk_core is %.2f um from the centre of the north edge" $offset]
      } else {
        puts [format "PASS clk_core %.2f um from the centre of the north edge" $offset]
      }
    }
  }

  # five taps a net, alternating along the north and south edges
  set taps {}
  foreach supply {VDD VSS} {
    set bterm [$::block findBTerm $supply]
    if {$bterm eq "NULL"} {
      continue
    }
    foreach pin [$bterm getBPins] {
      lassign [box_um [$pin getBBox]] x0 y0 x1 y1
      set edge [expr {$y1 > $::die_height / 2 ? "north" : "south"}]
      lappend taps [list $edge [expr {($x0 + $x1) / 2}] $supply]
    }
  }
  foreach supply {VDD VSS} {
    set count [llength [lsearch -all -index 2 $taps $supply]]
    if {$count != 5} {
      fail "$count taps of $supply, not 5"
    }
  }
  foreach edge {north south} {
    set row [lsort -real -index 1 [lsearch -all -inline -index 0 $taps $edge]]
    set nets [lmap tap $row {lindex $tap 2}]
    puts "taps $edge: $nets"
    for {set i 1} {$i < [llength $nets]} {incr i} {
      if {[lindex $nets $i] eq [lindex $nets $i-1]} {
        fail "taps on the $edge edge do not alternate"
      }
    }
  }

  check_unit_regions
  check_pin_order
  check_supply_layers {Metal1 Metal5 TopMetal1 TopMetal2} TopMetal2
  check_routing_layers
  check_chains {{16 clk_core} {17 clk_core} {18 clk_core} {19 clk_core} {20 clk_fab} {21 clk_adc} {22 tck}}
}

if {$level eq "caf_slice"} {
  check_slice
} else {
  check_top
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"

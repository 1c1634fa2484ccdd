# clock nets that drive no register or memory clock pin are trunks, and take the
# wide rule; clock gates and the slices' clock pins lead on to further trunks
proc assign_trunk_rule {rule} {
  set trunks 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[string match {RM_IHPSG13_*} $name] || (![$master isBlock] && [$master isSequential] && ![string match {sg13g2_*lgcp*} $name])} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      assign_ndr -ndr $rule -net [$net getName]
      incr trunks
    }
  }
  puts "clock: $trunks trunk nets on $rule"
}

proc count_cells {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# late arrival of the rising clock edge at a pin in one corner, in ns
proc clock_arrival {iterm corner} {
  set pin [sta::db_to_sta_pin $iterm]
  set scope [expr {[llength [sta::scenes]] > 1 ? [list -scene $corner] : {}}]
  with_output_to_variable text { report_arrival {*}$scope -digits 4 $pin }
  foreach line [split $text "\n"] {
    if {[regexp {\^\)\s+r\s+(-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
      return $late
    }
  }
  error "clock: no rising arrival at [get_full_name $pin]"
}

# mean latency of a clock's registers in one corner, in ns
proc register_latency {clock corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set total [expr {$total + [clock_arrival [sta::sta_to_db_pin $pin] $corner]}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# clock nets from the port down to the net of a pin, root first
proc clock_ancestors {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set nets [linsert $nets 0 $net]
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $nets
}

# memory clock pins are fed from a buffer of their own, hung on the tree
# where its arrival is nearest early ns before the registers of the clock,
# so that memory inputs need less hold and read data has more time
proc tap_memory_clocks {clock early corner {cell sg13g2_buf_8} {max_slew {}}} {
  set block [ord::get_db_block]
  set target [expr {[register_latency $clock $corner] - $early}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "caf_slice"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      # the port net is left out, because a wire from it loads every register's path
      set candidates [lrange [clock_ancestors $iterm] 1 end-1]
      if {[llength $candidates] == 0} {
        continue
      }
      set tap_name [string map {\\ {} / _} [$inst getName]]_[[$iterm getMTerm] getName]_tap
      set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $cell -load_pins [list $iterm] \
        -buffer_name $tap_name -net_name $tap_name]]]
      set input [$buffer findITerm A]

      # the BIST clock pin of the port joins the tap, because the kit times the
      # BIST read only from the function clock pin
      set bist_iterm [$inst findITerm [string map {_CLK _BIST_CLK} [[$iterm getMTerm] getName]]]
      if {$bist_iterm ne "NULL" && [$bist_iterm getNet] ne "NULL"} {
        $bist_iterm disconnect
        $bist_iterm connect [$iterm getNet]
      }
      set before [clock_arrival $iterm $corner]
      set best ""
      # the buffer stands by the driver of the net it taps, so that the long wire
      # to the memory hangs on the buffer and not on the tree
      foreach net $candidates {
        $input disconnect
        $input connect $net
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            $buffer setLocation {*}[inst_xy [$candidate getInst]]
          }
        }
        estimate_parasitics -placement
        if {[catch {clock_arrival $iterm $corner} arrival]} {
          continue
        }
        # a tap far up the tree can leave a long wire to the memory
        if {$max_slew ne "" && [get_property [sta::db_to_sta_pin $iterm] slew_max] > $max_slew} {
          continue
        }
        if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
          set best [list $net $arrival]
        }
      }
      if {$best eq ""} {
        error "clock: no tap for [$inst getName]/[[$iterm getMTerm] getName] within a slew of $max_slew ns"
      }
      $input disconnect
      $input connect [lindex $best 0]
      foreach candidate [[lindex $best 0] getITerms] {
        if {[$candidate isOutputSignal]} {
          $buffer setLocation {*}[inst_xy [$candidate getInst]]
        }
      }
      estimate_parasitics -placement
      puts [format "clock: %s/%s tapped from %s, %.3f ns, was %.3f ns, registers %.3f ns" [$inst getName] \
        [[$iterm getMTerm] getName] [[lindex $best 0] getName] [lindex $best 1] $before [expr {$target + $early}]]
    }
  }
}

# insertion delay, skew and the largest clock pin slew of each clock and corner
proc report_clock_trees {stage corners} {
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
    report_clock_latency {*}$scope -digits 3
    report_clock_skew {*}$scope -digits 3
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set low ""
      set high ""
      set slew 0.0
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
          continue
        }
        set arrival [clock_arrival [sta::sta_to_db_pin $pin] $corner]
        if {$low eq "" || $arrival < $low} {
          set low $arrival
        }
        if {$high eq "" || $arrival > $high} {
          set high $arrival
        }
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      if {$low ne ""} {
        puts [format "clock %s %s %s: latency %.3f to %.3f ns, skew %.3f ns, slew %.3f ns" $stage $corner $name $low $high [expr {$high - $low}] $slew]
      }
    }
  }
}

# clock gates that the tree builder leaves on a clock port can take its fanout
# past the limit, so they get a buffer of their own there
proc buffer_clock_ports {limit} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= $limit} {
      continue
    }
    set gates [lmap iterm $loads {expr {[string match {clkbuf_*} [[$iterm getInst] getName]] ? [continue] : $iterm}}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $gates -buffer_name [$bterm getName]_gates -net_name [$bterm getName]_gates
    puts "clock: [llength $gates] pins on [$bterm getName] moved behind a buffer"
  }
}

# latency of a block's registers behind its clock pin, as its view states it:
# the rising max_clock_tree_path at the pin's slew
proc block_tree_latency {lib_file pin slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set at [string first "timing_type : max_clock_tree_path" $text $start]
  if {$start < 0 || $at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
    error "clock: no max_clock_tree_path on $pin in $lib_file"
  }
  if {![regexp "lu_table_template\\($template\\)\\s*\\{\[^\\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> slews]} {
    error "clock: no template $template in $lib_file"
  }
  set slews [split $slews ,]
  set values [split $values ,]
  set last [expr {[llength $slews] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $slews $i [expr {$i + 1}]] low high
  lassign [lrange $values $i [expr {$i + 1}]] at_low at_high
  return [expr {$at_low + ($at_high - $at_low) * ($slew - $low) / ($high - $low)}]
}

# the tree builder reaches the blocks' clock pins early, so their registers run
# ahead of the top's: buffers in front of each block's pin bring its registers,
# by the latency of its view, to the mean latency of the top's registers
proc delay_block_clocks {clock master pin lib_file corner} {
  set block [ord::get_db_block]
  set target [register_latency $clock $corner]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set pin_x [[$iterm getBBox] xMin]
    set pin_y [[$iterm getBBox] yMax]
    set buffers 0
    set step 0.0
    while {1} {
      estimate_parasitics -placement
      set arrival [clock_arrival $iterm $corner]
      set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
      set registers [expr {$arrival + [block_tree_latency $lib_file $pin $slew]}]
      if {$buffers == 0} {
        set before $registers
      } else {
        set step [expr {$registers - $last}]
      }
      set last $registers
      if {$target - $registers < max(0.05, $step / 2) || $buffers >= 8} {
        break
      }
      set name [string map {\\ {} / _} [$inst getName]]_${pin}_delay_$buffers
      set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $iterm] \
        -buffer_name $name -net_name $name]]]
      $buffer setLocation $pin_x [expr {$pin_y + [ord::microns_to_dbu [expr {3.78 * (2 + $buffers)}]]}]
      $buffer setPlacementStatus PLACED
      incr buffers
    }
    puts [format "clock: %s/%s behind %d buffers, its registers at %.3f ns, were %.3f ns, top registers %.3f ns" \
      [$inst getName] $pin $buffers $registers $before $target]
  }
}

# the paths of a wire as {layer type rule items}, each item a point {x y}, a
# via name or a patch {dx1 dy1 dx2 dy2}; a wire with junctions or terms is refused
proc wire_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        if {[llength $path]} {
          lappend paths $path
        }
        set path [list [$decoder getLayer] [$decoder getWireType] NULL {}]
      } \
      $odb::dbWireDecoder_RULE {
        lset path 2 [$decoder getRule]
      } \
      $odb::dbWireDecoder_POINT {
        lset path 3 [concat [lindex $path 3] [list [list point {*}[$decoder getPoint]]]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lset path 3 [concat [lindex $path 3] [list [list via [$decoder getTechVia]]]]
      } \
      $odb::dbWireDecoder_RECT {
        lset path 3 [concat [lindex $path 3] [list [list rect {*}[$decoder getRect]]]]
      } \
      default {
        return {}
      }
  }
  if {[llength $path]} {
    lappend paths $path
  }
  return $paths
}

proc write_wire_paths {wire paths} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    lassign $path layer type rule items
    if {$rule eq "NULL"} {
      $encoder newPath $layer $type
    } else {
      $encoder newPath $layer $type $rule
    }
    foreach item $items {
      switch -- [lindex $item 0] {
        point {$encoder addPoint {*}[lrange $item 1 2]}
        via {$encoder addTechVia [lindex $item 1]}
        rect {$encoder addRect {*}[lrange $item 1 4]}
      }
    }
  }
  $encoder end
}

# other nets' wires and vias on a layer, and supply shapes, that come closer
# than spacing to a box; returns the nearest such net, or nothing
proc nearest_neighbour {net layer box spacing} {
  lassign $box x0 y0 x1 y1
  set name [$net getName]
  set shape [odb::dbShape]
  set shapes {}
  foreach other [[ord::get_db_block] getNets] {
    if {[$other getName] eq $name} {
      continue
    }
    if {[$other isSpecial]} {
      foreach swire [$other getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
            lappend shapes [list [$other getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        }
      }
      continue
    }
    set wire [$other getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set bounds [$wire getBBox]
    if {[$bounds xMax] < $x0 - $spacing || [$bounds xMin] > $x1 + $spacing || [$bounds yMax] < $y0 - $spacing || [$bounds yMin] > $y1 + $spacing} {
      continue
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || ([$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer)} {
          continue
        }
      } elseif {[$shape getTechLayer] ne $layer} {
        continue
      }
      set bounds [$shape getBox]
      lappend shapes [list [$other getName] [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    }
  }
  set nearest ""
  foreach item $shapes {
    lassign $item other left bottom right top
    set dx [expr {max(0, max($left - $x1, $x0 - $right))}]
    set dy [expr {max(0, max($bottom - $y1, $y0 - $top))}]
    set gap [expr {$dx > 0 && $dy > 0 ? hypot($dx, $dy) : max($dx, $dy)}]
    if {$gap < $spacing && ($nearest eq "" || $gap < [lindex $nearest 1])} {
      set nearest [list $other $gap]
    }
  }
  return $nearest
}

# distance from a point to the nearest of some pin boxes
proc pin_distance {boxes x y} {
  set nearest inf
  foreach box $boxes {
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    set nearest [expr {min($nearest, hypot($dx, $dy))}]
  }
  return $nearest
}

# the router keeps a trunk at the default width for up to 4.2 um where it runs
# into a load pin along a layer, even with room beside it; such a run longer
# than longest um is rebuilt at the rule's width where no other wire or via comes
# within the rule's spacing, but for keep um at an end that lies within 1.5 um
# of a load pin or meets a short narrow wire; returns the new paths, or nothing
proc widened_paths {net layers longest keep} {
  set ndr [$net getNonDefaultRule]
  set paths [wire_paths [$net getWire]]
  set pins [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getBBox] : [continue]}}]
  set longest [ord::microns_to_dbu $longest]
  set keep [ord::microns_to_dbu $keep]
  set near [ord::microns_to_dbu 1.5]

  # ends of narrow wires, which a wide run must not meet head on
  set narrow_ends {}
  foreach path $paths {
    lassign $path layer type rule items
    if {$rule eq "NULL" && [llength $items] == 2 && [lsearch -exact -index 0 -not $items point] < 0} {
      lassign [lindex $items 0] - x0 y0
      lassign [lindex $items 1] - x1 y1
      if {abs($x1 - $x0) + abs($y1 - $y0) <= $longest} {
        lappend narrow_ends [list [$layer getName] $x0 $y0] [list [$layer getName] $x1 $y1]
      }
    }
  }
  set changed 0
  set rebuilt {}
  foreach path $paths {
    lassign $path layer type rule items
    set layer_rule [expr {$rule eq "NULL" ? [$ndr getLayerRule $layer] : "NULL"}]
    if {$layer_rule eq "NULL" || [$layer getName] ni $layers || [llength $items] != 2 || [lsearch -exact -index 0 -not $items point] >= 0} {
      lappend rebuilt $path
      continue
    }
    lassign [lindex $items 0] - x0 y0
    lassign [lindex $items 1] - x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length <= $longest} {
      lappend rebuilt $path
      continue
    }
    set step_x [expr {$x1 > $x0 ? 1 : ($x1 < $x0 ? -1 : 0)}]
    set step_y [expr {$y1 > $y0 ? 1 : ($y1 < $y0 ? -1 : 0)}]
    set start_keep [expr {[pin_distance $pins $x0 $y0] <= $near || [list [$layer getName] $x0 $y0] in $narrow_ends ? $keep : 0}]
    set end_keep [expr {[pin_distance $pins $x1 $y1] <= $near || [list [$layer getName] $x1 $y1] in $narrow_ends ? $keep : 0}]
    if {$start_keep + $end_keep >= $length} {
      lappend rebuilt $path
      continue
    }
    set xa [expr {$x0 + $step_x * $start_keep}]
    set ya [expr {$y0 + $step_y * $start_keep}]
    set xb [expr {$x1 - $step_x * $end_keep}]
    set yb [expr {$y1 - $step_y * $end_keep}]
    set half [expr {[$layer_rule getWidth] / 2}]
    set box [list [expr {min($xa, $xb) - $half}] [expr {min($ya, $yb) - $half}] [expr {max($xa, $xb) + $half}] [expr {max($ya, $yb) + $half}]]
    set nearest [nearest_neighbour $net $layer $box [$layer_rule getSpacing]]
    if {$nearest ne ""} {
      lappend ::narrow_neighbours [lindex $nearest 0]
      puts [format "clock: %s on %s left narrow over %.2f um at %.2f %.2f, %s is %.3f um away" [$net getName] [$layer getName] \
        [ord::dbu_to_microns $length] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
        [lindex $nearest 0] [expr {[lindex $nearest 1] / double([ord::microns_to_dbu 1.0])}]]
      lappend rebuilt $path
      continue
    }
    if {$start_keep} {
      lappend rebuilt [list $layer $type NULL [list [list point $x0 $y0] [list point $xa $ya]]]
    }
    lappend rebuilt [list $layer $type $layer_rule [list [list point $xa $ya] [list point $xb $yb]]]
    if {$end_keep} {
      lappend rebuilt [list $layer $type NULL [list [list point $xb $yb] [list point $x1 $y1]]]
    }
    set changed 1
  }
  return [expr {$changed ? $rebuilt : {}}]
}

# every trunk on the rule gets its runs widened; the router's checker then judges
# the result, and a net that it objects to is tried again with more of its runs
# left narrow at the pins, and at last gets its old wire back; report gets the
# checker's last findings
proc widen_trunk_tapers {rule_name layers longest keeps report} {
  set block [ord::get_db_block]
  set originals [dict create]
  set nets {}
  foreach net [$block getNets] {
    set ndr [$net getNonDefaultRule]
    if {$ndr ne "NULL" && [$ndr getName] eq $rule_name && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  foreach keep $keeps {
    foreach net $nets {
      set paths [wire_paths [$net getWire]]
      set rebuilt [widened_paths $net $layers $longest $keep]
      if {[llength $rebuilt]} {
        if {![dict exists $originals [$net getName]]} {
          dict set originals [$net getName] $paths
        }
        write_wire_paths [$net getWire] $rebuilt
      }
    }

    detailed_route -check_only -output_drc $report
    set file [open $report]
    set objected [lsort -unique [regexp -all -inline {net:[^\s,]+} [read $file]]]
    close $file
    set nets {}
    foreach item $objected {
      set name [string range $item 4 end]
      if {[dict exists $originals $name]} {
        set net [$block findNet $name]
        write_wire_paths [$net getWire] [dict get $originals $name]
        lappend nets $net
        puts "clock: $name taken back with [ord::dbu_to_microns [ord::microns_to_dbu $keep]] um left narrow at its pins, the router's checker objects to it"
      }
    }
    if {[llength $nets] == 0} {
      break
    }
  }
  foreach net $nets {
    dict unset originals [$net getName]
  }
  if {[llength $nets]} {
    detailed_route -check_only -output_drc $report
  }
  set ::trunks_left [lmap net $nets {$net getName}]
  puts "clock: [dict size $originals] trunk nets widened towards their pins, [llength $nets] left as routed"
  return [dict size $originals]
}

# A trunk that the checker lets widen at no keep length is routed again on
# its own, since the router then finds another way into the pin; a supply
# via stack beside the pin held one such taper at 6.9 um.
proc reroute_left_trunks {rule_name layers longest keeps report} {
  if {[llength $::trunks_left] == 0} {
    return
  }
  set block [ord::get_db_block]
  set names $::trunks_left
  global_route -start_incremental
  foreach name $names {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental
  detailed_route -verbose 0
  puts "clock: [llength $names] trunk nets routed again on their own: [join $names {, }]"
  widen_trunk_tapers $rule_name $layers $longest $keeps $report
}

# nets whose wires keep a trunk's runs narrow, by trunk; a supply shape or a
# port net names the trunk itself, which is then routed again, because their
# shapes and pins cannot move
proc narrow_run_neighbours {rule_name layers longest keep} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach net [$block getNets] {
    set ndr [$net getNonDefaultRule]
    if {$ndr eq "NULL" || [$ndr getName] ne $rule_name || [$net getWire] eq "NULL"} {
      continue
    }
    set ::narrow_neighbours {}
    widened_paths $net $layers $longest $keep
    foreach name $::narrow_neighbours {
      set other [$block findNet $name]
      if {$other eq "NULL" || [$other isSpecial] || [llength [$other getBTerms]]} {
        dict lappend found [$net getName] [$net getName]
      } elseif {[$other getSigType] in {SIGNAL CLOCK} && [$other getNonDefaultRule] eq "NULL"} {
        dict lappend found [$net getName] $name
      }
    }
  }
  return $found
}

# the wires that keep trunk runs narrow are taken up, the runs widened, and
# those nets routed again around them, for up to rounds rounds. A neighbour
# that comes back beside the same trunk goes where its pins lead, so the trunk
# is routed again in its place
proc reroute_trunk_neighbours {rule_name layers longest keep rounds} {
  set block [ord::get_db_block]
  set moved [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set found [narrow_run_neighbours $rule_name $layers $longest $keep]
    if {[dict size $found] == 0} {
      break
    }
    dict for {trunk neighbours} $found {
      set again [lmap name $neighbours {expr {[dict exists $moved $trunk] && $name in [dict get $moved $trunk] ? $name : [continue]}}]
      if {[llength $again]} {
        dict set found $trunk [list $trunk]
      }
      dict lappend moved $trunk {*}$neighbours
    }
    set nets [lsort -unique [concat {*}[dict values $found]]]
    global_route -start_incremental
    foreach name $nets {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    foreach name [dict keys $found] {
      set net [$block findNet $name]
      if {[$net getWire] eq "NULL"} {
        continue
      }
      set rebuilt [widened_paths $net $layers $longest $keep]
      if {[llength $rebuilt]} {
        write_wire_paths [$net getWire] $rebuilt
      }
    }
    global_route -end_incremental
    detailed_route -verbose 0
    puts "clock: round $round, [llength $nets] nets routed again around [dict size $found] trunk nets: [join $nets {, }]"
  }
}

# The router can end a full-width trunk run within the rule's spacing of a
# supply shape at a corner, such as the fill of a via stack that it tapers
# past; returns a dict from each such trunk net to the supply shapes, each
# {layer x0 y0 x1 y1 spacing}
proc trunks_beside_supply {rule_name layers} {
  set block [ord::get_db_block]
  set bucket [ord::microns_to_dbu 10.0]

  # supply shapes by layer and bucket
  set supply [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ni $layers} {
          continue
        }
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        for {set ix [expr {[$sbox xMin] / $bucket}]} {$ix <= [$sbox xMax] / $bucket} {incr ix} {
          for {set iy [expr {[$sbox yMin] / $bucket}]} {$iy <= [$sbox yMax] / $bucket} {incr iy} {
            dict lappend supply [list [[$sbox getTechLayer] getName] $ix $iy] [list [$net getName] $box]
          }
        }
      }
    }
  }

  set found [dict create]
  foreach net [$block getNets] {
    set ndr [$net getNonDefaultRule]
    if {$ndr eq "NULL" || [$ndr getName] ne $rule_name || [$net getWire] eq "NULL"} {
      continue
    }
    foreach path [wire_paths [$net getWire]] {
      lassign $path layer type rule items
      if {$rule eq "NULL" || [$layer getName] ni $layers || [llength $items] != 2 || [lsearch -exact -index 0 -not $items point] >= 0} {
        continue
      }
      lassign [lindex $items 0] - x0 y0
      lassign [lindex $items 1] - x1 y1
      set half [expr {[$rule getWidth] / 2}]
      set spacing [$rule getSpacing]
      set left [expr {min($x0, $x1) - $half}]
      set bottom [expr {min($y0, $y1) - $half}]
      set right [expr {max($x0, $x1) + $half}]
      set top [expr {max($y0, $y1) + $half}]
      for {set ix [expr {($left - $spacing) / $bucket}]} {$ix <= ($right + $spacing) / $bucket} {incr ix} {
        for {set iy [expr {($bottom - $spacing) / $bucket}]} {$iy <= ($top + $spacing) / $bucket} {incr iy} {
          set key [list [$layer getName] $ix $iy]
          if {![dict exists $supply $key]} {
            continue
          }
          foreach item [dict get $supply $key] {
            lassign [lindex $item 1] sx0 sy0 sx1 sy1
            set dx [expr {max(0, max($sx0 - $right, $left - $sx1))}]
            set dy [expr {max(0, max($sy0 - $top, $bottom - $sy1))}]
            set gap [expr {hypot($dx, $dy)}]
            if {$gap < $spacing} {
              dict lappend found [$net getName] [list [$layer getName] {*}[lindex $item 1] $spacing]
              puts [format "clock: %s on %s at %.2f %.2f, %s is %.3f um away" [$net getName] [$layer getName] \
                [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [lindex $item 0] [ord::dbu_to_microns [expr {round($gap)}]]]
            }
          }
        }
      }
    }
  }
  puts "clock: [dict size $found] trunk nets with a full-width run beside a supply shape"
  return $found
}

# such trunks are routed again on their own with each supply shape grown by
# the rule's spacing as a routing obstruction, which is then taken away
proc reroute_beside_supply {rule_name layers longest keeps report} {
  set found [trunks_beside_supply $rule_name $layers]
  if {[dict size $found] == 0} {
    return
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set obstructions {}
  dict for {name shapes} $found {
    foreach shape [lsort -unique $shapes] {
      lassign $shape layer x0 y0 x1 y1 spacing
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
    }
  }
  global_route -start_incremental
  foreach name [dict keys $found] {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental
  detailed_route -verbose 0
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  puts "clock: [dict size $found] trunk nets routed again clear of [llength $obstructions] supply shapes: [join [dict keys $found] {, }]"
  widen_trunk_tapers $rule_name $layers $longest $keeps $report
  trunks_beside_supply $rule_name $layers
}

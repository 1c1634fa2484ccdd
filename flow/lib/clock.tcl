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
proc tap_memory_clocks {clock early corner} {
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
      set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $iterm] \
        -buffer_name $tap_name -net_name $tap_name]]]
      set input [$buffer findITerm A]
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
        if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
          set best [list $net $arrival]
        }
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

# buffers reached from a net through buffers alone
proc fanout_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend found $inst
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[fanout_buffers $output]
      }
    }
  }
  return $found
}

# groups of at most size loads, cut at the median of the longer side
proc split_loads {loads size} {
  set count [llength $loads]
  if {$count <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -real -index $axis $loads]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {($groups / 2) * $size}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $size] [split_loads [lrange $sorted $cut end] $size]]
}

# the loads of the driver's net, with their places in microns
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [inst_xy [$iterm getInst]] x y
    lappend loads [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
  }
  return $loads
}

# timing repair strings high-fanout nets such as resets and scan enables into
# long chains, so they are rebuilt as trees of at most fanout loads a buffer,
# whose nets are kept from repair until routing
proc build_fanout_tree {driver fanout name} {
  set block [ord::get_db_block]
  set net [$driver getNet]
  $net setDoNotTouch 0
  set old [fanout_buffers $net]
  if {[llength $old] > 0} {
    remove_buffers {*}$old
  }
  set net [$driver getNet]
  set level 0
  set added {}
  while {[llength [set loads [net_loads $net]]] > $fanout} {
    set cell [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
    foreach group [split_loads $loads $fanout] {
      if {[llength $group] < 2} {
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap load $group {lindex $load 2}] \
        -location [list $x $y] -buffer_name ${name}_tree_$level -net_name ${name}_tree_$level]
      lappend added [$block findInst [get_full_name $buffer]]
    }
    incr level
  }
  # the root net stays free, so that repair can size or buffer its driver
  foreach inst $added {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
  puts "fanout: $name rebuilt with [llength $added] buffers in $level levels, [llength $old] buffers removed"
}

# roots of the reset networks: the first cell behind the reset pins that is
# no buffer, with more loads than the fanout limit
proc reset_drivers {} {
  set loads [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || ![string match {sg13g2_buf_*} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver ne "" && ![string match {sg13g2_tie*} [[[$driver getInst] getMaster] getName]]} {
      dict incr loads $driver
    }
  }
  set drivers {}
  dict for {driver count} $loads {
    if {$count > 8} {
      lappend drivers $driver
    }
  }
  return $drivers
}

# the spares' tie nets stay held
proc release_fanout_trees {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && ![string match {spare_tie_*} [$net getName]]} {
      $net setDoNotTouch 0
      incr count
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [string match {*_tree_*} [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
  puts "fanout: $count nets released for routing"
}

# every tie cell drives one pin, so that no buffer chain carries a constant
proc repair_ties {} {
  set old {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {sg13g2_tie*} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend old {*}[fanout_buffers [$iterm getNet]]
      }
    }
  }
  if {[llength $old] > 0} {
    remove_buffers {*}$old
  }
  repair_tie_fanout
  puts "fanout: [llength $old] buffers removed behind tie cells"
}

# the buffer behind an input port if it has one, else the port
proc port_driver {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match {sg13g2_buf_*} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[lindex $loads 0] getInst] findITerm X]
  }
  return $bterm
}

# repair may take out a port's buffer, so ports that meet logic get one back
proc buffer_bare_ports {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set side [expr {[$bterm getIoType] eq "INPUT" ? "isInputSignal" : "isOutputSignal"}]
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm $side] && ![string match {sg13g2_buf_*} [$master getName]] && ![$master isBlock] && [$master getName] ne "sg13g2_antennanp"} {
        set bare 1
      }
    }
    if {$bare} {
      set name [string map {[ _ ] _} [$bterm getName]]
      insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name ${name}_port -net_name ${name}_port
      incr count
    }
  }
  puts "fanout: $count ports buffered again"
}

# a buffer of its own beside each output pin of a hardened block whose name
# matches the pattern, so that the long wire from the pin hangs on the buffer
proc buffer_block_outputs {master_name pattern cell} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || ![string match $pattern [[$iterm getMTerm] getName]]} {
        continue
      }
      set name [string map {\\ {} / _ [ _ ] _} "[$inst getName]_[[$iterm getMTerm] getName]"]_out
      set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name $name -net_name $name]]]
      set pin [$iterm getBBox]
      $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [[$inst getBBox] yMax]
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  puts "fanout: $count outputs of $master_name behind a buffer at the pin"
}

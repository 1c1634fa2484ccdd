array set ::scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# first stages of the synchronizer wrappers, which must not end a chain
set ::sync_first_stage {/stage1(\$|$)}

proc scan_enable_net {} {
  set block [ord::get_db_block]
  return [[$block findBTerm scan_en] getNet]
}

proc is_spare {inst} {
  return [string match {spare_*} [$inst getName]]
}

# swapMaster refuses masters with more pins, so each flop is rebuilt
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_enable_net]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists ::scan_twin($master_name)] || [is_spare $inst]} {
      continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster $::scan_twin($master_name)] ${name}_scan]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$twin findITerm SCE] connect $enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr count
  }
  puts "scan: $count flops swapped"
}

# follows a clock pin back through buffers, inverters and gates to its port,
# and counts the inversions on the way
proc clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match {sg13g2_inv_*} [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return {}
    }
    set net [$next getNet]
  }
  return {}
}

# spare flops stay off the chains
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![is_spare $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc is_sync_first_stage {inst} {
  return [regexp $::sync_first_stage [$inst getName]]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# orders flops in a snake of horizontal bands, north to south
proc snake_order {flops band} {
  set rows [dict create]
  foreach inst $flops {
    lassign [inst_xy $inst] x y
    dict lappend rows [expr {-int($y / $band)}] [list $x $inst]
  }
  set order {}
  set forward 1
  foreach key [lsort -integer [dict keys $rows]] {
    set row [lsort -real -index 0 [dict get $rows $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend order [lindex $item 1]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

proc connect_output {iterm net_name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $iterm connect $net
  }
  return $net
}

# drives a scan output port from a flop, in place of its tie cell
proc drive_scan_out {port flop} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set ties {}
  set shared 0
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      lappend ties $iterm
    } else {
      set shared 1
    }
  }
  if {$shared || [llength [$port_net getBTerms]] > 1} {
    $bterm disconnect
    set port_net [odb::dbNet_create $block [string map {[ _ ] _} $port]_port]
    $bterm connect $port_net
  } else {
    foreach iterm $ties {
      set inst [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$inst getITerms] {
        if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
      }
    }
  }
  set q [connect_output [$flop findITerm Q] [$flop getName]_scan_q]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] [string map {[ _ ] _} $port]_buffer]
  [$buffer findITerm A] connect $q
  [$buffer findITerm X] connect $port_net
  lassign [inst_xy $flop] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# domains: list of {clock_port chain_count first_chain}; chains are split by x,
# and falling-edge flops lead their chain so that each bit moves one stage a cycle
proc stitch_scan_chains {domains} {
  set block [ord::get_db_block]
  set by_clock [dict create]
  set falling [dict create]
  foreach inst [scan_flops] {
    lassign [clock_root [$inst findITerm CLK]] clock inverted
    if {$inverted} {
      dict lappend falling $clock $inst
    } else {
      dict lappend by_clock $clock $inst
    }
  }
  foreach domain $domains {
    lassign $domain clock count first
    if {![dict exists $by_clock $clock]} {
      error "scan: no flops on $clock"
    }
    set flops [lsort -command {apply {{a b} {expr {[lindex [inst_xy $a] 0] - [lindex [inst_xy $b] 0]}}}} [dict get $by_clock $clock]]
    dict unset by_clock $clock
    set leading {}
    if {[dict exists $falling $clock]} {
      set leading [snake_order [dict get $falling $clock] [expr {[[$block getDieArea] dy] / 40}]]
      dict unset falling $clock
    }
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
      set part [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
      set order [snake_order $part [expr {[[$block getDieArea] dy] / 40}]]
      if {$chain == 0} {
        set order [concat $leading $order]
      }
      for {set tail [expr {[llength $order] - 1}]} {$tail > 0 && [is_sync_first_stage [lindex $order $tail]]} {incr tail -1} {}
      set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
      set index [expr {$first + $chain}]
      set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
      foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [connect_output [$inst findITerm Q] [$inst getName]_scan_q]
      }
      drive_scan_out "scan_out\[$index\]" [lindex $order end]
      puts "scan: chain $index on $clock, [llength $order] flops ([llength [expr {$chain == 0 ? $leading : {}}]] on the falling edge), ends at [[lindex $order end] getName]"
    }
  }
  set left 0
  foreach groups [list $by_clock $falling] {
    dict for {clock flops} $groups {
      puts "scan: [llength $flops] flops on '$clock' left out"
      incr left
    }
  }
  if {$left > 0} {
    error "scan: flops on clocks without chains"
  }
}

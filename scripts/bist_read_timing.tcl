set check "bist read timing"
foreach name {LEVEL CORNER ODB SPEF MACROS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL no $name in the environment"
    puts "$check: 1 failures"
    exit 1
  }
}
source [file dirname [info script]]/checks/timing.tcl
source [file dirname [info script]]/../flow/lib/clock.tcl

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "bist"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$constraints/$level/$mode.sdc"}]
set parasitics $::env(SPEF)
set registers [expr {[info exists ::env(BIST_REGISTERS)] ? $::env(BIST_REGISTERS) : "*_engine/rdata_q*"}]
set out $::env(OUT)
file mkdir $out

# the kit's read arcs start at A_CLK and B_CLK only; each memory's Liberty is
# copied with every such arc repeated from the port's BIST clock pin, so that
# the BIST read can also be timed from the pin that clocks it
proc copy_read_arcs {lib_file folder} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set copies 0
  set at 0
  set arc {timing\s*\(\s*\)\s*\{\s*related_pin\s*:\s*"([AB])_CLK"\s*;\s*timing_type\s*:\s*rising_edge\s*;}
  while {[regexp -indices -start $at $arc $text match port]} {
    set start [lindex $match 0]
    set depth 0
    for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
      set char [string index $text $end]
      if {$char eq "\{"} {
        incr depth
      } elseif {$char eq "\}" && [incr depth -1] == 0} {
        break
      }
    }
    set letter [string range $text {*}$port]
    set copy [regsub {"[AB]_CLK"} [string range $text $start $end] "\"${letter}_BIST_CLK\""]
    set text [string replace $text $end $end "\}\n$copy"]
    set at [expr {$end + [string length $copy] + 2}]
    incr copies
  }
  set copied $folder/[file tail $lib_file]
  set file [open $copied w]
  puts -nonewline $file $text
  close $file
  return [list $copied $copies]
}

# one level at one corner, as the checks read it, with the copied memory views
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
lassign $::corner_lib($corner) cell_lib macro_suffix
need_file $::platform_dir/lib/$cell_lib.lib
read_liberty $::platform_dir/lib/$cell_lib.lib
foreach macro $::env(MACROS) {
  set lib_file $::sram_dir/lib/${macro}_$macro_suffix.lib
  need_file $lib_file
  lassign [copy_read_arcs $lib_file $out] copied copies
  if {$copies == 0} {
    fail "no read arc from A_CLK or B_CLK in $lib_file"
    finish $check
  }
  puts "bist_read liberty $macro: $copies read arcs repeated from the BIST clock pins in $copied"
  read_liberty $copied
}
if {$level eq "kluang_caf"} {
  set view [string map [list %CORNER% $corner] $::env(SLICE_VIEWS)/caf_slice_%CORNER%.lib]
  need_file $view
  read_liberty $view
}
need_file $::env(ODB)
read_db $::env(ODB)
set block [ord::get_db_block]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
need_file $sdc
read_sdc $sdc
if {$parasitics eq "placement"} {
  kit_wire_rc
  estimate_parasitics -placement
  puts "bist_read parasitics: estimated from placement"
} else {
  need_file $parasitics
  read_spef $parasitics
  check_annotation
  puts "bist_read parasitics: $parasitics"
}

# a period given in the environment must be the one that the constraints set
set period [get_property [get_clocks clk_core] period]
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne "" && abs($period - $::env(CORE_PERIOD)) > 0.0005} {
  fail "clk_core period is $period ns in $sdc, not the $::env(CORE_PERIOD) ns asked for"
  finish $check
}
puts [format "bist_read %s: %s, %s corner, %s mode from %s, clk_core %.3f ns" $level $::env(ODB) $corner $mode $sdc $period]

proc pin_centre {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {from to} {
  lassign [pin_centre $from] x0 y0
  lassign [pin_centre $to] x1 y1
  return [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

# the read paths of one port to the engine's read register, worst first, each
# as {slack endpoint dout cycles crpr clock_to_out dout_to_register}
proc read_paths {clock_pin dout_pins launch_arrival} {
  set found {}
  foreach path [find_timing_paths -from $clock_pin -through $dout_pins -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_property $path endpoint]
    if {![string match $::registers [get_full_name $endpoint]]} {
      continue
    }
    set dout ""
    foreach point [get_property $path points] {
      if {[lsearch -exact $dout_pins [$point pin]] >= 0} {
        set dout $point
      }
      set last $point
    }
    if {$dout eq ""} {
      error "no memory output on the path to [get_full_name $endpoint]"
    }
    set edge [get_property [get_property $path endpoint_clock] period]
    lappend found [list [get_property $path slack] $endpoint [$dout pin] \
      [expr {round([$path target_clk_time] * 1e9 / $edge)}] [expr {[$path check_crpr] * 1e9}] \
      [expr {[get_property $dout arrival] - $launch_arrival}] \
      [expr {[get_property $last arrival] - [get_property $dout arrival]}]]
  }
  return $found
}

# memory ports that read: their outputs drive a load
set ports {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach port {A B} {
    set clock_iterm [$inst findITerm ${port}_CLK]
    set bist_iterm [$inst findITerm ${port}_BIST_CLK]
    if {$clock_iterm eq "NULL" || $bist_iterm eq "NULL"} {
      continue
    }
    set dout_pins {}
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![string match "${port}_DOUT\\\[*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend dout_pins [sta::db_to_sta_pin $iterm]
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [[$iterm getNet] getBTerms]]
    }
    set name [get_full_name [sta::db_to_sta_pin $clock_iterm]]
    set name [string range $name 0 [expr {[string last / $name] - 1}]]
    if {$loads == 0} {
      puts "bist_read $level $name port $port: ${port}_DOUT drives nothing, the port does not read"
      continue
    }
    lappend ports [list $name $port $clock_iterm $bist_iterm $dout_pins]
  }
}
if {[llength $ports] == 0} {
  fail "$level: no memory port that reads"
  finish $check
}

# from the function clock pin, as the kit's Liberty times the read
set results {}
foreach item $ports {
  lassign $item name port clock_iterm bist_iterm dout_pins
  set clock_pin [sta::db_to_sta_pin $clock_iterm]
  set bist_pin [sta::db_to_sta_pin $bist_iterm]
  set clock_arrival [clock_arrival $clock_iterm $corner]
  set bist_arrival [clock_arrival $bist_iterm $corner]
  set paths [read_paths $clock_pin $dout_pins $clock_arrival]
  if {[llength $paths] == 0} {
    fail "$level $name port $port: no path from ${port}_DOUT to a register $registers"
    continue
  }
  lappend results [list $item $clock_arrival $bist_arrival $paths]
}

# the same reads from the BIST clock pin through the copied arcs; a multicycle
# on a function clock pin is repeated on its BIST clock pin, because the
# engine keeps the same read spacing as the function path
foreach result $results {
  lassign $result item clock_arrival bist_arrival paths
  lassign $item name port clock_iterm bist_iterm dout_pins
  set cycles [lindex $paths 0 3]
  if {$cycles > 1} {
    set bist_pin [sta::db_to_sta_pin $bist_iterm]
    set_multicycle_path -setup $cycles -from $bist_pin
    set_multicycle_path -hold [expr {$cycles - 1}] -from $bist_pin
  }
}

set report [open $out/$level.rpt w]
set worst ""
foreach result $results {
  lassign $result item clock_arrival bist_arrival paths
  lassign $item name port clock_iterm bist_iterm dout_pins
  set clock_pin [sta::db_to_sta_pin $clock_iterm]
  set bist_pin [sta::db_to_sta_pin $bist_iterm]
  lassign [lindex $paths 0] slack endpoint dout cycles crpr clock_to_out dout_to_register
  set farthest [tcl::mathfunc::max {*}[lmap path $paths {manhattan [lindex $path 2] [lindex $path 1]}]]
  set shift [expr {$bist_arrival - $clock_arrival}]
  set bist_slack [expr {$slack - $shift}]

  set bist_paths [read_paths $bist_pin $dout_pins $bist_arrival]
  if {[llength $bist_paths] != [llength $paths]} {
    fail "$level $name port $port: [llength $bist_paths] read paths from ${port}_BIST_CLK against [llength $paths] from ${port}_CLK"
    continue
  }
  lassign [lindex $bist_paths 0] sta_slack sta_endpoint - sta_cycles sta_crpr sta_clock_to_out

  puts [format "bist_read %s %s port %s pin_slack %.3f bist_slack %.3f sta_slack %.3f clock_arrival %.3f bist_arrival %.3f clock_slew %.3f bist_slew %.3f clock_to_out %.3f bist_clock_to_out %.3f crpr %.3f bist_crpr %.3f cycles %d bist_cycles %d registers %d endpoint %s dout_to_register %.3f distance_um %.0f farthest_um %.0f" \
    $level $name $port $slack $bist_slack $sta_slack $clock_arrival $bist_arrival \
    [get_property $clock_pin slew_max] [get_property $bist_pin slew_max] $clock_to_out $sta_clock_to_out $crpr $sta_crpr \
    $cycles $sta_cycles [llength $paths] [get_full_name $endpoint] $dout_to_register [manhattan $dout $endpoint] $farthest]

  with_output_to_variable text {
    report_checks -from $clock_pin -through $dout_pins -to $endpoint -path_delay max -format full_clock_expanded -fields {slew cap} -digits 3
  }
  puts $report "$name port $port from ${port}_CLK\n$text"
  with_output_to_variable text {
    report_checks -from $bist_pin -through $dout_pins -to $sta_endpoint -path_delay max -format full_clock_expanded -fields {slew cap} -digits 3
  }
  puts $report "$name port $port from ${port}_BIST_CLK\n$text"

  set margin [expr {min($bist_slack, $sta_slack)}]
  set message [format "%s %s port %s: BIST read slack %.3f ns from the arrival at %s, %.3f ns timed from it" \
    $level $name $port $bist_slack ${port}_BIST_CLK $sta_slack]
  if {$margin < 0.0} {
    fail $message
  } else {
    pass $message
  }
  if {$worst eq "" || $margin < [lindex $worst 1]} {
    set worst [list $name $margin $bist_slack $sta_slack]
  }
}
close $report

puts "bist_read note: bist_slack is pin_slack less the later clock arrival at the BIST clock pin and assumes the same clock-to-output delay from either pin;\
  sta_slack times the read from the BIST clock pin on a copy of the function pin's arc, so at that pin's own slew and common clock path"
if {$worst ne ""} {
  puts [format "bist_read worst %s %s bist_slack %.3f sta_slack %.3f" $level {*}[lreplace $worst 1 1]]
}
finish $check

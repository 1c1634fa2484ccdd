# worst setup or hold path of each class of a level's placed or clocked
# database, at one corner a session; a class that finds no path fails
source [file dirname [info script]]/../flow/lib/kit.tcl
source [file dirname [info script]]/../flow/lib/stage.tcl
source [file dirname [info script]]/../flow/lib/checks.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set stage $::env(STAGE)
set report $::env(REPORT)

set_thread_count $::env(THREADS)
if {$level eq "caf_slice"} {
  set macros {RM_IHPSG13_1P_256x64_c2_bm_bist}
  read_kit_lefs $macros
  read_kit_libs [list $corner] $macros
} else {
  set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
  read_kit_lefs $macros
  read_lef $::env(SLICE_VIEWS)/caf_slice.lef
  read_kit_libs [list $corner] $macros [list $::env(SLICE_VIEWS)/caf_slice_%CORNER%.lib]
}
read_db $::env(BUILD_DIR)/$stage.odb

# the placed stage has ideal clocks, every later one its trees
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC)
if {[info exists ::env(CORE_PERIOD)]} {
  set period [get_property [get_clocks clk_core] period]
  if {abs($period - $::env(CORE_PERIOD)) > 0.0005} {
    error "path classes: clk_core has $period ns in the constraints, not the $::env(CORE_PERIOD) ns asked for"
  }
}
kit_wire_rc
set_routing_layers -signal Metal2-TopMetal1
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# a pattern that finds nothing would widen its class to every path
proc some {what objects} {
  if {[llength $objects] == 0} {
    error "path classes: nothing is $what"
  }
  return $objects
}

proc cells {pattern} {
  some "named $pattern" [get_cells -quiet -hierarchical $pattern]
}

proc pins {pattern filter} {
  some "a pin of $pattern with $filter" [get_pins -quiet -of_objects [cells $pattern] -filter $filter]
}

proc memory_inputs {pattern} {
  pins $pattern "direction == input && name !~ *CLK && name !~ *DLY && name !~ *BIST*"
}

proc memory_bist_inputs {pattern} {
  pins $pattern "direction == input && name =~ *BIST* && name !~ *CLK"
}

proc memory_clocks {pattern clock_pins} {
  set pins {}
  foreach pin $clock_pins {
    foreach found [get_pins -quiet -of_objects [cells $pattern] -filter "name == $pin"] {
      lappend pins $found
    }
  }
  some "a clock pin $clock_pins of $pattern" $pins
}

# registers that capture a memory's read data outside the BIST engines
proc function_readers {pattern} {
  set readers {}
  foreach pin [get_fanout -flat -endpoints_only -from [get_pins -of_objects [cells $pattern] -filter "name =~ *_DOUT*"]] {
    if {![string match *u_bist* [get_full_name $pin]] && ![string match *u_mbist_ctrl* [get_full_name $pin]]} {
      lappend readers $pin
    }
  }
  some "a register reading $pattern" $readers
}

# each class: name, delay, -from objects or {}, -to objects or {}
set classes {}
if {$level eq "caf_slice"} {
  foreach memory {u_ref_mem u_rover_mem} {
    set macro "${memory}?u_macro"
    lappend classes [list "$memory read" max [memory_clocks $macro A_CLK] [function_readers $macro]]
    lappend classes [list "$memory inputs" max {} [memory_inputs $macro]]
    lappend classes [list "$memory input hold" min {} [memory_inputs $macro]]
    lappend classes [list "$memory BIST inputs" max {} [memory_bist_inputs $macro]]
    lappend classes [list "$memory BIST input hold" min {} [memory_bist_inputs $macro]]
  }
  lappend classes [list "bist reads" max {} [cells *u_bist?u_*_engine?rdata_q*]]
  lappend classes [list "lane accumulate" max {} [cells *g_lane*u_mac_lane?accumulator*]]
  lappend classes [list "into result_hold" max {} [cells *u_result_hold?hold_q*]]
  lappend classes [list "doppler rotator" max {} [cells *u_doppler_rot?*]]
  lappend classes [list "pass control" max {} [cells *u_pass_ctrl?*]]
  lappend classes [list "channel feedthrough" max {} [get_ports ch_out_*]]
  lappend classes [list "slice inputs" max [all_inputs] {}]
  lappend classes [list "slice outputs" max {} [all_outputs]]
} else {
  lappend classes [list "collect_slice to u_result_data" max [cells *u_batch_seq?collect_slice*] [cells *u_result_data?q*]]
  lappend classes [list "into u_result_data" max {} [cells *u_result_data?q*]]
  lappend classes [list "top to slice ref_wdata" max {} [pins u_slice* "name =~ ref_wdata*"]]
  lappend classes [list "top to slice cfg_wdata" max {} [pins u_slice* "name =~ cfg_wdata*"]]
  lappend classes [list "top to other slice inputs" max {} [pins u_slice* "direction == input && name !~ *_wdata* && name != clk_core"]]
  lappend classes [list "slice outputs into the top" max [pins u_slice* "direction == output"] {}]
  lappend classes [list "power_calc" max {} [cells *u_power_calc?*]]
  lappend classes [list "peak_refine" max {} [cells *u_peak_refine?*]]
  lappend classes [list "channelizer mixer" max {} [cells *u_channelizer?u_mixer?*]]
  lappend classes [list "channelizer CIC" max {} [cells *u_channelizer?u_cic?*]]
  lappend classes [list "channelizer FIR" max {} [cells *u_channelizer?u_fir?*]]
  lappend classes [list "AHB request fields" max [cells *u_ahb_bridge?held_*] {}]
  lappend classes [list "AHB request toggle" max {} [pins *u_ahb_bridge?u_request_sync?stage1* "name == D"]]
  foreach memory {u_fir_hist u_map0 u_map1} {
    set macro "${memory}?u_macro"
    set readers [function_readers $macro]
    if {$memory eq "u_fir_hist"} {
      lappend classes [list "$memory read" max [memory_clocks $macro A_CLK] $readers]
    } else {
      lappend classes [list "$memory read B" max [memory_clocks $macro B_CLK] $readers]
    }
    lappend classes [list "$memory inputs" max {} [memory_inputs $macro]]
    lappend classes [list "$memory input hold" min {} [memory_inputs $macro]]
    lappend classes [list "$memory BIST inputs" max {} [memory_bist_inputs $macro]]
    lappend classes [list "$memory BIST input hold" min {} [memory_bist_inputs $macro]]
  }
  lappend classes [list "bist reads" max {} [cells *u_mbist_ctrl?u_*_engine?rdata_q*]]
}
lappend classes [list "every path" max {} {}]
lappend classes [list "every hold path" min {} {}]

set file [open $report w]
set failed 0
foreach class $classes {
  lassign $class name delay from to
  set scope {}
  if {[llength $from]} {
    lappend scope -from $from
  }
  if {[llength $to]} {
    lappend scope -to $to
  }
  # setup at the slow corner, hold at the fast one
  if {($delay eq "max") != ($corner eq "slow")} {
    continue
  }
  set paths [find_timing_paths {*}$scope -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "class $level $stage $corner {$name}: no path"
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "class %s %s %s {%s} %s: %.3f ns from %s to %s" $level $stage $corner $name \
    [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] $start $end]
  puts $file "class {$name}"
  with_output_to_variable text {
    report_checks -through [get_property $path startpoint] -to [get_property $path endpoint] -path_delay $delay \
      -fields {slew cap fanout} -digits 3
  }
  puts $file $text
}
close $file

# the worst endpoints of the session's check, whatever their class
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set worst {}
foreach path [find_timing_paths -path_delay $delay -group_path_count 12 -endpoint_path_count 1 -sort_by_slack] {
  lappend worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach entry [lrange [lsort -real -index 0 $worst] 0 11] {
  lassign $entry slack start end
  puts [format "worst %s %s %s: %.3f ns from %s to %s" $level $stage $corner $slack $start $end]
}
if {$failed} {
  error "path classes: a class found no path"
}

source [file dirname [info script]]/../../flow/lib/kit.tcl

# the top's timing model of one corner inside the wrapper
set corner $::env(CORNER)
lassign $::corner_lib($corner) cell_lib macro_suffix
read_liberty $::platform_dir/lib/$cell_lib.lib
read_liberty $::env(VIEWS)/kluang_caf_$corner.lib
read_verilog [file dirname [info script]]/kluang_caf_wrapper.v
link_design kluang_caf_wrapper
read_sdc [file dirname [info script]]/wrapper.sdc

# ideal clocks put the edge at the block's registers, where the port budgets
# count from; propagated clocks put it at the block's clock pins
set clocks $::env(CLOCKS)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# worst setup and hold slack of each signal port, from an input or to an output
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[sta::is_clock_src [sta::get_port_pin_error port $port]]} {
    continue
  }
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "port\t$corner\t$clocks\t$name\t$check\tnone"
      continue
    }
    puts [format "port\t%s\t%s\t%s\t%s\t%.4f" $corner $clocks $name $check [get_property [lindex $paths 0] slack]]
  }
}

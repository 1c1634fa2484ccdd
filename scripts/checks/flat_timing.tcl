set check "flat timing"
source [file dirname [info script]]/timing.tcl

# both levels flat from their final netlists, each slice copy with its own parasitics
set slice_dir $::env(SLICE_DIR)
set top_dir $::env(TOP_DIR)
set_thread_count $::env(THREADS)
read_kit_lefs $::env(MACROS)
read_kit_libs [list $corner] $::env(MACROS)
need_file $slice_dir/final.v
need_file $top_dir/final.v
read_verilog $slice_dir/final.v
read_verilog $top_dir/final.v
link_design -hier kluang_caf

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
need_file $constraints/kluang_caf/$mode.sdc
read_sdc $constraints/kluang_caf/$mode.sdc
read_spef_checked [spef_file $::env(TOP_PARASITICS) $corner]
set slices [get_cells {u_slice0 u_slice1 u_slice2 u_slice3}]
if {[llength $slices] != 4} {
  fail "[llength $slices] slice instances in the flat netlist, not 4"
}
foreach slice $slices {
  read_spef_checked -path [get_full_name $slice] [spef_file $::env(SLICE_PARASITICS) $corner]
}
check_annotation

# worst and total slack of setup and hold over every path group
set report $::env(OUT)/flat_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
foreach delay {max min} {
  set worst [sta::worst_slack_cmd $delay]
  set total [sta::total_negative_slack_cmd $delay]
  set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  set message [format "flat %s %s %s: WNS %.3f ns, TNS %.3f ns" $mode $corner $kind [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
  if {$worst < 0} {
    fail "$message (paths in $report)"
  } else {
    pass $message
  }
}
finish $check

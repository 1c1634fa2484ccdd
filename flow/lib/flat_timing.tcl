source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/stage.tcl
source [file dirname [info script]]/clock.tcl

# both levels from their final netlists and parasitics, each slice copy with its own
set corners $::env(CORNER)
set corner [lindex $corners 0]
set slice_dir $::env(SLICE_DIR)
set_thread_count $::env(THREADS)
read_kit_lefs $::env(MACROS)
read_kit_libs $corners $::env(MACROS)
read_verilog $slice_dir/final.v
read_verilog [build_path final.v]
link_design -hier kluang_caf

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::platform_dir/setRC.tcl
# each level's own extraction of the corner
read_spef [build_path final_$corner.spef]
foreach slice [get_cells {u_slice0 u_slice1 u_slice2 u_slice3}] {
  read_spef -path [get_full_name $slice] $slice_dir/final_$corner.spef
}

# paths that cross a slice edge, both ways, and the worst of all
set edges [lmap pin [get_pins -of_objects [get_cells {u_slice0 u_slice1 u_slice2 u_slice3}]] {expr {[get_name $pin] eq "clk_core" ? [continue] : $pin}}]
report_checks -through $edges -path_delay max -group_path_count 3 -digits 3 > [build_path flat_$corner.rpt]
report_checks -through $edges -path_delay min -group_path_count 3 -digits 3 >> [build_path flat_$corner.rpt]
foreach delay {max min} {
  set paths [find_timing_paths -through $edges -path_delay $delay -group_path_count 1 -sort_by_slack]
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  set all [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  puts [format "flat %s %s: across slice edges %s ns, all paths %.3f ns" $corner [expr {$delay eq "max" ? "setup" : "hold"}] $worst [get_property [lindex $all 0] slack]]
}

# insertion delay and skew over the registers of both levels
report_clock_trees flat $corners

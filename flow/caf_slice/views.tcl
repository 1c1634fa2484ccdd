source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/clock.tcl

# views come from the routed slice, so that the top sees its latency and a
# clock pin of one buffer, not of every register
load_stage final
set ::clock_tree_built 1
read_constraints $::env(SDC)
kit_wire_rc
# the corner's own extraction, scaled as sign-off scales it
read_spef [build_path final_$corner.spef]
report_clock_trees views $corners

file mkdir [build_path views]
write_timing_model -library_name caf_slice_$corner [build_path views/caf_slice_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [build_path views/caf_slice.lef]
}

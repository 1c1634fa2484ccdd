source [file dirname [info script]]/setup.tcl

# views come from the slice with its clock tree, so that the top sees its latency and
# a clock pin of one buffer, not of every register
load_stage 4_clock
set ::clock_tree_built 1
read_constraints $::env(SDC)
kit_wire_rc
estimate_parasitics -placement

file mkdir [build_path views]
write_timing_model -library_name caf_slice_$corner [build_path views/caf_slice_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [build_path views/caf_slice.lef]
}

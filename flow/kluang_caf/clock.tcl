source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/clock.tcl

load_stage 3_place
set ::clock_tree_built 1
read_constraints $::env(SDC)
kit_dont_use
kit_wire_rc
set_routing_layers -signal Metal2-TopMetal1

# the kit's fanout limit of 8 binds the leaves too
create_ndr -name clock_trunk -width *2 -spacing *2
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none
assign_trunk_rule clock_trunk
set_placement_derates
estimate_parasitics -placement
report_clock_skew -digits 3

# memory inputs need about 1 ns of hold at the slow corner; the margin covers extraction
set delay_cells [count_cells sg13g2_dlygate*]
set buffers [count_cells sg13g2_buf_*]
repair_timing -hold -hold_margin 0.1
puts "clock: [expr {[count_cells sg13g2_dlygate*] - $delay_cells}] delay cells and [expr {[count_cells sg13g2_buf_*] - $buffers}] buffers for hold"
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 4_clock
report_design_area
save_stage 4_clock

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/clock.tcl

load_stage 3_place
set ::clock_tree_built 1
read_constraints $::env(SDC)
kit_dont_use
kit_wire_rc
set_routing_layers -signal Metal2-TopMetal1

# the kit's fanout limit of 8 binds the leaves too; the leaves keep the
# libraries' own pace of about 85 ps, because aiming at the slew limit of the
# constraints lets them slow to 167 ps and adds 0.35 ns of insertion delay
create_ndr -name clock_trunk -width *2 -spacing *2
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -max_slew 0.085 -apply_ndr none
buffer_clock_ports 8
estimate_parasitics -placement
report_clock_trees 4_tree $corners

# the slices' registers, behind the trees that their views state, are brought
# to the mean latency of the top's registers at the slow corner
delay_block_clocks clk_core caf_slice clk_core $slice_views/caf_slice_slow.lib slow

# memory inputs ask up to 1.12 ns of hold at the slow corner and 0.50 ns at the
# fast one; with the uncertainty and derates, less the launching register's own
# delay, the taps take about 0.9 ns of it at the slow corner
# the top's taps drive wires of up to 1.9 mm to the SRAMs, which left the
# channelizer SRAM's clock with 0.34 ns of slew from an sg13g2_buf_8; a tap
# near the root left u_map1 with 0.59 ns at the slow corner and over the
# memory's limits at the others, so the slew at the memory bounds the choice
tap_memory_clocks clk_core 0.9 slow sg13g2_buf_16 0.2
assign_trunk_rule clock_trunk
report_clock_trees 4_clock $corners

# the tree builder moves clock gates towards their registers, which can leave
# an enable net far longer than at placement
estimate_parasitics -placement
repair_design

# hold at both corners, with a margin for extraction at the memory inputs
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

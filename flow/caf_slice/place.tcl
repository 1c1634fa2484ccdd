source [file dirname [info script]]/setup.tcl

load_stage 2_floorplan
read_constraints $::env(SDC)
kit_dont_use
kit_wire_rc
set_routing_layers -signal Metal2-TopMetal1
check_macros

# ties get a cell a load, and the placer leaves the reset and scan enable nets
# unbuffered until their trees are built
repair_ties
set reset_roots [reset_drivers]
foreach driver [concat $reset_roots [list [[ord::get_db_block] findBTerm scan_en]]] {
  [$driver getNet] setDoNotTouch 1
}

# spare clusters for metal-only ECOs, fixed before the placer sees the netlist
set spare_cells {sg13g2_inv_2 2 sg13g2_buf_2 1 sg13g2_nand2_1 2 sg13g2_nor2_1 1 sg13g2_a21oi_1 1 sg13g2_mux2_1 1 sg13g2_dfrbp_1 1}
set spare_pitch 170.0
place_spare_clusters $spare_cells $spare_pitch 10.0 5.04

# each march engine along its memory's pin row, because its BIST clock is the
# memory's early tap
set block [ord::get_db_block]
foreach {engine memory} {u_rover_engine u_rover_mem u_ref_engine u_ref_mem} {
  set macro [$block findInst $memory/u_macro]
  place_at_pin_row $engine $macro [memory_logic [list u_bist/$engine/*] $macro] 0.4 5.04
}

global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# scan chains by location, then place again around the new wires
stitch_scan_chains {{clk_core 4 0}}
global_connect
global_placement -incremental -timing_driven -density 0.6 -pad_left 1 -pad_right 1
write_verilog [build_path 3_1_global.v]
save_stage 3_1_global
check_constraints

# every port behind a buffer of its own
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 0
buffer_ports -inputs -outputs

# resets and the scan enable as trees of buffers
foreach driver $reset_roots {
  build_fanout_tree $driver 8 [string map {\\ {} / _ [ _ ] _ . _ $ _} [[$driver getInst] getName]]
}
build_fanout_tree [port_driver scan_en] 8 scan_en

estimate_parasitics -placement
repair_design
detailed_placement
set_placement_derates
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect
check_supplies {VDD VSS}

estimate_parasitics -placement
report_stage_timing 3_place
report_design_area
save_stage 3_place

# routability at placement; the routes are not kept
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_report_file [build_path 3_place.congestion.rpt]

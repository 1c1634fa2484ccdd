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
set spare_cells {sg13g2_inv_2 2 sg13g2_buf_2 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_mux2_1 1 sg13g2_dfrbp_1 2}
set spare_pitch 224.0
place_spare_clusters $spare_cells $spare_pitch 10.0 5.04

# march engines along their memories' pin rows, because each memory's BIST
# clock is its early tap; the history engine takes the channelizer's read
# register and its clock gate with it
set block [ord::get_db_block]
set history_macro [$block findInst u_fir_hist/u_macro]
set map0_macro [$block findInst u_map0/u_macro]
set map1_macro [$block findInst u_map1/u_macro]
set region_units [dict create history {u_mbist_ctrl/u_hist_engine/*} map0_engine {u_mbist_ctrl/u_map0_engine/*} map1_engine {u_mbist_ctrl/u_map1_engine/*}]
set history_band [place_at_pin_row history $history_macro [memory_logic {u_mbist_ctrl/u_hist_engine/* u_channelizer/u_fir/read_data* u_channelizer/u_fir/u_data_gate/*} $history_macro] 0.4 5.04]
set map0_band [place_at_pin_row map0_engine $map0_macro [memory_logic {u_mbist_ctrl/u_map0_engine/*} $map0_macro] 0.4 5.04]
set map1_band [place_at_pin_row map1_engine $map1_macro [memory_logic {u_mbist_ctrl/u_map1_engine/*} $map1_macro] 0.4 5.04]

# the strip's units along the data flow, each region sized from its own cells
set density 0.55
set row_height 3.78
set halo_x 10.0
set halo_y 5.04
set core [list [ord::dbu_to_microns [[$block getCoreArea] xMin]] [ord::dbu_to_microns [[$block getCoreArea] yMin]] \
  [ord::dbu_to_microns [[$block getCoreArea] xMax]] [ord::dbu_to_microns [[$block getCoreArea] yMax]]]
set core_top [lindex $core 3]
set slice_boxes [lmap name [lsort [lmap inst [get_cells -filter "ref_name == caf_slice"] {get_full_name $inst}]] {
  set box [[$block findInst $name] getBBox]
  list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}]
set strip_bottom [lindex $slice_boxes 0 3]
proc macro_box {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}
lassign [macro_box $map0_macro] map0_left - map0_right map_bottom
lassign [macro_box $map1_macro] map1_left - map1_right

# the write stages over their pair of slices, midway between the two slices'
# configuration pins; their regions are filled to a third only, because at
# the strip's density legalization after repair pushed a seventh of their
# registers out of so small a region
set stage_width 200.0
set stage_density 0.35
set stage_boxes {}
set slice_names [lsort [lmap inst [get_cells -filter "ref_name == caf_slice"] {get_full_name $inst}]]
foreach {name west east} {u_write_stage_west 0 1 u_write_stage_east 2 3} {
  set patterns [list $name/*]
  set cells [unit_cells $patterns]
  set pin_xs [lmap index [list $west $east] {
    set box [[[$block findInst [lindex $slice_names $index]] findITerm cfg_we] getBBox]
    expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}
  }]
  set centre [expr {([lindex $pin_xs 0] + [lindex $pin_xs 1]) / 2}]
  set depth [expr {$row_height * ceil([cell_area $cells] / ($stage_width * $stage_density * $row_height))}]
  set box [list [expr {$centre - $stage_width / 2}] $strip_bottom [expr {$centre + $stage_width / 2}] [expr {$strip_bottom + $depth}]]
  confine_cells $name [list $box] $cells $patterns
  lappend stage_boxes $box
}

# collection, power, map and peak under the map pin rows and in the gap
# between the maps, over the corridor that the strip's east-west wires take
# above the slices
set patterns {u_batch_seq/* u_power_calc/* u_map_writer/* u_peak_refine/*}
set cells [unit_cells $patterns]
set band_bottom [expr {min([lindex $map0_band 0], [lindex $map1_band 0])}]
set gap_box [list [expr {$map0_right + $halo_x}] $band_bottom [expr {$map1_left - $halo_x}] $core_top]
set gap_room [expr {([lindex $gap_box 2] - [lindex $gap_box 0]) * ([lindex $gap_box 3] - [lindex $gap_box 1])}]
set needed [expr {[cell_area $cells] / $density}]
set depth [expr {$row_height * ceil(max(0.0, $needed - $gap_room) / (($map1_right - $map0_left) * $row_height))}]
set corridor [expr {8 * $row_height}]
if {$band_bottom - $depth < $strip_bottom + $corridor} {
  puts [format "placement: the result path needs %.2f um under the maps, more than leaves a corridor of %.2f um; it is packed tighter" $depth $corridor]
  set depth [expr {$band_bottom - $strip_bottom - $corridor}]
}
set result_bottom [expr {$band_bottom - $depth}]
set result_boxes [concat [boxes_without [list $map0_left $result_bottom $map1_right $band_bottom] [list [lindex $stage_boxes 1]]] [list $gap_box]]
confine_cells result_path $result_boxes $cells $patterns

# the adc crossing and the channelizer from the west edge over slices 0 and 1,
# around the history memory, its band and the west write stage
set patterns {u_channelizer/*}
set cells [unit_cells $patterns]
lassign [macro_box $history_macro] history_left history_bottom history_right history_top
set holes [list [list [lindex $core 0] [expr {$history_bottom - $halo_y}] [expr {$history_right + $halo_x}] $core_top] \
  [list $history_left [lindex $history_band 0] $history_right [lindex $history_band 1]] [lindex $stage_boxes 0]]
set needed [expr {[cell_area $cells] / $density}]
set west [lindex $core 0]
set east [expr {$west + $needed / ($core_top - $strip_bottom)}]
for {set round 0} {$round < 20} {incr round} {
  set room 0.0
  foreach box [boxes_without [list $west $strip_bottom $east $core_top] $holes] {
    lassign $box x0 y0 x1 y1
    set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
  }
  if {$room >= $needed} {
    break
  }
  set east [expr {$east + ($needed - $room) / ($core_top - $strip_bottom)}]
}
set east [expr {0.48 * ceil($east / 0.48)}]
if {$east > $map0_left - 2 * $halo_x} {
  error "placement: the channelizer needs the strip up to x [format %.2f $east] um, under u_map0"
}
confine_cells channelizer [boxes_without [list $west $strip_bottom $east $core_top] $holes] $cells $patterns

# registers, bus slave, tap and memory bist between the channelizer and
# u_map0, under their pins and beside the clk_core entry: the register
# file's widest traffic is the channelizer's configuration. The bridge is
# left free, since its read multiplexer gathers from every unit and, confined
# here, pulled the peak and batch registers' wires across the strip
set patterns {u_csr/* u_ahb_slave/* u_ahb_bridge/* u_jtag_tap/*}
set cells [unit_cells $patterns]
confine_cells control [list [list $east $strip_bottom [expr {$map0_left - $halo_x}] $core_top]] $cells $patterns

global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# scan chains by location, one clock a chain, then place again around the new wires
stitch_scan_chains {{clk_core 4 16} {clk_fab 1 20} {clk_adc 1 21} {tck 1 22}}
global_connect
global_placement -incremental -timing_driven -density 0.6 -pad_left 1 -pad_right 1
write_verilog [build_path 3_1_global.v]
save_stage 3_1_global
release_regions [build_path 3_place.regions]
check_constraints

# The write stages are legalized in their regions now and held there while
# repair fills the strip, because legalization after repair moved their
# registers up to 0.5 mm out of so small a region.
detailed_placement
set stage_cells [unit_cells {u_write_stage_west/* u_write_stage_east/*}]
foreach inst $stage_cells {
  $inst setPlacementStatus LOCKED
}

# every port behind a buffer of its own
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 0
buffer_ports -inputs -outputs

# the slices' results cross up to 1.7 mm of the strip to the sequencer, and
# the slice's own output driver took 2.7 ns into such a wire at sign-off
buffer_block_outputs caf_slice res_* sg13g2_buf_8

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
foreach inst $stage_cells {
  $inst setPlacementStatus PLACED
}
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

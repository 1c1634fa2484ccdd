source [file dirname [info script]]/setup.tcl

read_verilog [build_path 1_synth.v]
link_design $design

# netlist area, reported against the fixed outline
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# scan flops replace the plain ones before the constraints name them
swap_scan_flops
read_constraints $::env(SDC)
kit_dont_use

set ref_mem [$block findInst u_ref_mem/u_macro]
set rover_mem [$block findInst u_rover_mem/u_macro]
lassign [master_size $ref_mem] sram_width sram_height

set site_width 0.48
set halo_x 10.0
set halo_y 5.04
set utilization 0.52

# outline fixed at the RTL freeze, so that a netlist change cannot move the top's floorplan.
# The rails stop short of the die edges, where they would become supply pins or stick out.
set width 904.80
set height 908.04
set core [list 1.44 3.78 903.36 907.20]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site CoreSite
kit_tracks
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.2f%% of the die, target %.0f%%" \
  $width $height [expr {[lindex $core 2] - [lindex $core 0]}] [expr {[lindex $core 3] - [lindex $core 1]}] \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($width * $height)}] [expr {$utilization * 100}]]

# memories
fix_macro $ref_mem 0 [expr {$height - $sram_height}] R0
fix_macro $rover_mem 0 0 MX
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

set_routing_layers -signal Metal2-TopMetal1

# channel bus on the west and east edges at equal heights
set ref_bottom [expr {$height - $sram_height}]
set pin_pitch 2.52
set pin_top [expr {floor(($ref_bottom - $halo_y - 5.0) / 0.42) * 0.42}]
set index 0
foreach suffix [concat valid [lmap bit [lsort -integer -decreasing [lmap port [get_ports ch_in_data*] {regsub {.*\[(\d+)\]} [get_name $port] {\1}}]] {format "data\[%d\]" $bit}]] {
  set y [expr {$pin_top - $index * $pin_pitch}]
  place_pin -pin_name ch_in_$suffix -layer Metal3 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name ch_out_$suffix -layer Metal3 -location [list $width $y] -force_to_die_boundary
  incr index
}

# everything else on the north edge above the column
set column_left [expr {$sram_width + $halo_x}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$column_left + 2.0}] [expr {$width - 2.0}]] \
  -pin_names [lmap port [get_ports -filter "name !~ ch_* && name != clk_core"] {get_name $port}]

# the clock pin stands 1.5 um clear of its neighbours, so that the top's trunk
# keeps its double spacing up to the pin, and as far from the straps as the column allows
set straps {}
for {set x $strap_offset} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
  lappend straps $x [expr {$x + $strap_width + $strap_spacing}]
}
set clock_x ""
set clearance 0.0
for {set x [expr {ceil(($column_left + 5.0) / $site_width) * $site_width}]} {$x < $width - 5.0} {set x [expr {$x + $site_width}]} {
  set nearest [tcl::mathfunc::min {*}[lmap left $straps {expr {max($left - $x, $x - $left - $strap_width)}}]]
  if {$nearest > $clearance} {
    set clock_x $x
    set clearance $nearest
  }
}
place_pin -pin_name clk_core -layer Metal4 -location [list $clock_x $height] -force_to_die_boundary
exclude_io_pin_region -region [format "top:%.2f-%.2f" [expr {$clock_x - 1.5}] [expr {$clock_x + 1.5}]]
# north pins keep clear of the via stacks between the top row's rails and each strap
for {set x $strap_offset} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
  foreach left [list $x [expr {$x + $strap_width + $strap_spacing}]] {
    exclude_io_pin_region -region [format "top:%.2f-%.2f" [expr {$left - 0.5}] [expr {$left + $strap_width + 0.5}]]
  }
}
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

save_stage 2_1_floorplan

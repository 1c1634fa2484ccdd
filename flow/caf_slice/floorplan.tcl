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

set halo_x 10.0
set halo_y 5.04
set utilization 0.52

# outline fixed at 2.2's RTL freeze, so that a netlist change cannot move the top's floorplan:
# 2.0's width, and the whole rows that the synthesized netlist's 409,692 um2 needs at 52%.
# The rails stop short of the die edges, where they would become supply pins or stick out.
set width 904.80
set height 874.02
set core [list 1.44 3.78 903.36 873.18]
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

# pins from the order file: the north pins stay in the column east of the
# reference memory and clear of the via stacks between the top row's rails and each strap
set column_left [expr {$sram_width + $halo_x}]
set keepouts [list north 0 [expr {$column_left + 1.99}] north [expr {$width - 1.99}] $width]
for {set x $strap_offset} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
  foreach left [list $x [expr {$x + $strap_width + $strap_spacing}]] {
    lappend keepouts north [expr {$left - 0.5}] [expr {$left + $strap_width + 0.5}]
  }
}
place_pin_order [file dirname [info script]]/pin_order.txt $keepouts $width $height

save_stage 2_1_floorplan

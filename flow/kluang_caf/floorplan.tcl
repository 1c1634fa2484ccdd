source [file dirname [info script]]/setup.tcl

read_verilog [build_path 1_synth.v]
link_design $design

# scan flops replace the plain ones before the constraints name them
swap_scan_flops
read_constraints $::env(SDC)
kit_dont_use

set block [ord::get_db_block]
set slices [lsort [lmap inst [get_cells -filter "ref_name == caf_slice"] {get_full_name $inst}]]
lassign [master_size [$block findInst [lindex $slices 0]]] slice_width slice_height

# slices in a row along the south, the shared strip above them
set site_width 0.48
set row_height 3.78
set width 3760.32
set channel 20.16
set south_margin 20.16

# netlist area, reported against the fixed outline
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_width [ord::dbu_to_microns [$master getWidth]]
  set master_height [ord::dbu_to_microns [$master getHeight]]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $master_width * $master_height}]
  } elseif {[$master getName] ne "caf_slice"} {
    set memory_area [expr {$memory_area + ($master_width + 20.0) * ($master_height + 5.04)}]
  }
}

# outline set at 2.2's RTL freeze, so that a netlist change moves neither
# the die, the taps nor the pins of the hand-off abstract. The placed cells of
# a 2.2 layout by class need 101 rows at 55% outside the memories and their
# halos, and at 101 rows the outermost full topmetal2 straps of both supplies
# lie within 50 um of the north edge, where the taps go. The rails stop short
# of the die edges, where they would become supply pins or stick out.
set height 1278.48
set core [list 1.44 0.42 3758.88 1278.06]
set strip_bottom [expr {$south_margin + $slice_height}]
set strip_height [expr {[lindex $core 3] - $strip_bottom}]
set west_margin [expr {($width - [llength $slices] * $slice_width - ([llength $slices] - 1) * $channel) / 2}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site CoreSite
kit_tracks
puts [format "outline: cells %.0f um2, memories with halos %.0f um2, strip %.2f um at %.2f%% of cells and memories, die %.2f x %.2f um, slices %.2f x %.2f um, channels %.2f um, west margin %.2f um" \
  $cell_area $memory_area $strip_height [expr {100 * ($cell_area + $memory_area) / ($strip_height * $width)}] $width $height $slice_width $slice_height $channel $west_margin]

set index 0
foreach name $slices {
  set x [expr {$west_margin + $index * ($slice_width + $channel)}]
  fix_macro [$block findInst $name] [expr {round($x / $site_width) * $site_width}] $south_margin R0
  incr index
}

# memories on the north edge, pin rows facing south. The channelizer takes the
# west half over slices 0 and 1, with its history memory at the west end, so
# the map pair stands over slices 2 and 3 and leaves a gap over their channel
set map_gap 390.0
set fir_hist [$block findInst u_fir_hist/u_macro]
set map0 [$block findInst u_map0/u_macro]
set map1 [$block findInst u_map1/u_macro]
lassign [master_size $map0] map_width map_height
set fir_height [lindex [master_size $fir_hist] 1]
set slice2_box [[$block findInst [lindex $slices 2]] getBBox]
set slice3_box [[$block findInst [lindex $slices 3]] getBBox]
set map_centre [expr {([ord::dbu_to_microns [$slice2_box xMin]] + [ord::dbu_to_microns [$slice3_box xMax]]) / 2}]
fix_macro $fir_hist $west_margin [expr {$height - $fir_height}] R0
fix_macro $map0 [expr {round(($map_centre - $map_gap / 2 - $map_width) / $site_width) * $site_width}] [expr {$height - $map_height}] R0
fix_macro $map1 [expr {round(($map_centre + $map_gap / 2) / $site_width) * $site_width}] [expr {$height - $map_height}] R0

set halo_x 10.0
set halo_y 5.04
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# no logic below the strip, where its wires could only run through the margins
odb::dbBlockage_create $block 0 0 [ord::microns_to_dbu $width] [ord::microns_to_dbu $strip_bottom]

set_routing_layers -signal Metal2-TopMetal1

# pins from the order file, none over a memory or its halo, the adc pins beside
# the strip and the north pins clear of the via stacks between the top row's rails and each strap
set keepouts [list west 0 [expr {$strip_bottom + 10.0}] west [expr {$height - 10.0}] $height]
foreach inst [list $fir_hist $map0 $map1] {
  set box [$inst getBBox]
  lappend keepouts north [expr {[ord::dbu_to_microns [$box xMin]] - $halo_x}] [expr {[ord::dbu_to_microns [$box xMax]] + $halo_x}]
}
for {set x $strap_offset} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
  foreach left [list $x [expr {$x + $strap_width + $strap_spacing}]] {
    lappend keepouts north [expr {$left - 0.5}] [expr {$left + $strap_width + 0.5}]
  }
}
place_pin_order [file dirname [info script]]/pin_order.txt $keepouts $width $height

save_stage 2_1_floorplan

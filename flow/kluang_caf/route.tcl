source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/clock.tcl
source [file dirname [info script]]/../lib/eco.tcl

load_stage 4_clock
set ::clock_tree_built 1
read_constraints $::env(SDC)
kit_dont_use
kit_wire_rc
set_routing_layers -signal Metal2-TopMetal1

# the sign-off decks count a gate inside a slice against the top's wire to its
# pin, so a diode stands beside each slice input and beside each top gate that
# a slice output drives; the channel bus is left out, as its nets are only as
# long as a channel is wide and the channels hold no rows
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "caf_slice"} {
    continue
  }
  set slice_top [[$slice getBBox] yMax]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getBBox] yMax] < $slice_top} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set gates [list $iterm]
    } else {
      set gates [lmap load [$net getITerms] {expr {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] ? $load : [continue]}}]
    }
    foreach gate $gates {
      set box [$gate getBBox]
      set y [expr {$gate eq $iterm ? $slice_top : ([$box yMin] + [$box yMax]) / 2}]
      set diode [odb::dbInst_create $block $diode_master antenna_[incr diodes]]
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$diode findITerm A] connect $net
      $net setDoNotTouch $held
      $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $y
      $diode setPlacementStatus PLACED
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "route: $diodes diodes beside the slice pins and the gates they drive"

# crowding Metal2 slows detailed routing most
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
# On the global routes the wire values of the platform read the strip's paths
# about 0.5 ns later than the extraction does, and repair bought about a
# thousand buffers that the extraction did not need. The estimates are taken
# from the extraction's rules and the technology's cut resistances instead.
kit_cut_rc
source $::env(ESTIMATE_HOOK)
estimate_from_rules $::platform_dir/rcx_patterns.rules
global_route -congestion_report_file [build_path 5_1_global_route.congestion.rpt]
estimate_parasitics -global_routing
report_stage_timing 5_1_global_route

# repair on the routes, then route again around the changed cells
repair_timing -setup
repair_timing -hold -hold_margin 0.1
buffer_bare_ports
detailed_placement
check_placement -verbose
release_fanout_trees
global_route -congestion_report_file [build_path 5_1_global_route.congestion.rpt]
estimate_parasitics -global_routing
report_stage_timing 5_1_global_route_repaired
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose

detailed_route -output_drc [build_path 5_2_detailed_route.drc.rpt] -verbose 1

# trunk runs that the router left narrow into the leaf drivers' pins
widen_trunk_tapers clock_trunk {Metal2 Metal3 Metal4 Metal5} 1.5 {0.5 1.0 1.4} [build_path 5_2_widen.drc.rpt]

# a run left narrow because another net's wire stands within the rule's
# spacing gets that net routed again around it; beside a supply strap or a
# port's wire the trunk itself is routed again. Either reroute can move other
# trunks, so the widening runs once more
reroute_trunk_neighbours clock_trunk {Metal2 Metal3 Metal4 Metal5} 1.5 0.5 3
widen_trunk_tapers clock_trunk {Metal2 Metal3 Metal4 Metal5} 1.5 {0.5 1.0 1.4} [build_path 5_2_widen.drc.rpt]
reroute_left_trunks clock_trunk {Metal2 Metal3 Metal4 Metal5} 1.5 {0.5 1.0 1.4} [build_path 5_2_widen.drc.rpt]


# a trunk that the router ran within the rule's spacing of a supply shape is
# routed again on its own, clear of that shape
reroute_beside_supply clock_trunk {Metal2 Metal3 Metal4 Metal5} 1.5 {0.5 1.0 1.4} [build_path 5_2_widen.drc.rpt]

# plain fill cells only, since decap cells break Metal1 spacing
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement -verbose
save_stage 5_route

# timing from the extraction, each corner read back as sign-off scales it
kit_extract_corners [build_path final]
report_stage_timing 5_route_extracted

# The estimates on global routes read a few short paths into flops up to 0.08
# ns better for hold than the extraction does, and one scan shift path missed
# by 0.018 ns at sign-off, so hold is repaired once more on the extraction.
# The margin covers the 0.043 ns that sign-off read below the flow there.
if {[repair_routed_hold 0.06 [build_path 5_3_hold.drc.rpt]]} {
  # the repair's routing can move trunk runs, so their tapers are widened again
  widen_trunk_tapers clock_trunk {Metal2 Metal3 Metal4 Metal5} 1.5 {0.5 1.0 1.4} [build_path 5_3_widen.drc.rpt]
  reroute_left_trunks clock_trunk {Metal2 Metal3 Metal4 Metal5} 1.5 {0.5 1.0 1.4} [build_path 5_3_widen.drc.rpt]
  reroute_beside_supply clock_trunk {Metal2 Metal3 Metal4 Metal5} 1.5 {0.5 1.0 1.4} [build_path 5_3_widen.drc.rpt]
  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  global_connect
  check_placement -verbose
  kit_extract_corners [build_path final]
}
report_stage_timing 5_route
report_clock_trees 5_route $corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "route: [check_antennas -report_file [build_path 5_route.antenna.rpt]] antenna violations"
drt::check_drc -output_file [build_path 5_route.drc.rpt]
set file [open [build_path 5_route.drc.rpt]]
puts "route: [regexp -all {violation type} [read $file]] design rule violations"
close $file
report_design_area

save_stage final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} [build_path final.v]

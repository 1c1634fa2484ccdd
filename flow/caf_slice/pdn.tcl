source [file dirname [info script]]/setup.tcl

load_stage 2_1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and topmetal1 straps, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# metal5 across the memories' vertical metal4 supply pins
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -spacing 4.0 -pitch 25.2 -offset 6.3
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# grid shapes that end on the die edge below topmetal1 are not supply pins
foreach supply {VDD VSS} {
  foreach pin [[[ord::get_db_block] findBTerm $supply] getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        odb::dbBox_destroy $box
      }
    }
  }
}

save_stage 2_floorplan

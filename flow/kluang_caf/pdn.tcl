source [file dirname [info script]]/setup.tcl

load_stage 2_1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the first topmetal2 pair lies wholly over the slices, 1 um inside their south edge, so that
# the south taps feed the slices' topmetal1 pins and not a strap in the margin below them;
# the offset counts to the strap's centre line
set block [ord::get_db_block]
set slice_bottom [tcl::mathfunc::min {*}[lmap inst [get_cells -filter "ref_name == caf_slice"] {[[$block findInst [get_full_name $inst]] getBBox] yMin}]]
# 12 um straps take six TopVia2 cuts on each 3 um TopMetal1 strap they cross, where 6 um took three;
# the crossing beside a south tap carried a fifth of the tap's current
set topmetal2_width 12.0
set topmetal2_offset [expr {[ord::dbu_to_microns [expr {$slice_bottom - [[$block getCoreArea] yMin]}]] + 1.0 + $topmetal2_width / 2}]

# rails and topmetal1 straps in the strip, margins and channels; topmetal2 across the die
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -spacing 10.0 -pitch 60.48 -offset $topmetal2_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# slices: their topmetal1 supply pins meet the topmetal2 straps
define_pdn_grid -name slices -macro -cells {caf_slice} -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# metal5 across the memories' vertical metal4 supply pins
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -spacing 4.0 -pitch 25.2 -offset 6.3
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# five taps a net on the outermost full topmetal2 straps, alternating along the north and south edges,
# their ends on a 10 nm grid; the narrow straps that pdngen adds in the south margin take no tap
proc edge_strap {net edge width} {
  set best ""
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2" || [$wire getDY] < $width} {
        continue
      }
      if {$best eq "" || ($edge eq "north" && [$wire yMax] > [$best yMax]) || ($edge eq "south" && [$wire yMin] < [$best yMin])} {
        set best $wire
      }
    }
  }
  return $best
}

set taps [dict create]
set tap_length [ord::microns_to_dbu 20.0]
set die_width [[$block getDieArea] dx]
foreach {edge order} {north {VDD VSS VDD VSS VDD} south {VSS VDD VSS VDD VSS}} {
  set index 0
  foreach supply $order {
    set net [$block findNet $supply]
    set bterm [$block findBTerm $supply]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $supply]
      $bterm setIoType INOUT
      $bterm setSigType [$net getSigType]
    }
    set strap [edge_strap $net $edge [ord::microns_to_dbu $topmetal2_width]]
    set x [expr {10 * round($die_width * (2 * $index + 1) / 100.0)}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$strap getTechLayer] [expr {$x - $tap_length / 2}] [$strap yMin] [expr {$x + $tap_length / 2}] [$strap yMax]
    $pin setPlacementStatus FIRM
    dict lappend taps $supply [format {["TopMetal2", %.2f, %.2f]} [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {([$strap yMin] + [$strap yMax]) / 2}]]]
    incr index
  }
}

# tap centres as feed points for the drop analysis
set file [open [build_path supply_taps.toml] w]
dict for {supply points} $taps {
  puts $file "sources.$supply = \[[join $points {, }]\]"
}
close $file

save_stage 2_floorplan

source [file dirname [info script]]/../$::env(LEVEL)/setup.tcl

load_stage final
set out $::env(OUT)
file mkdir $out

# abstract and netlists
write_abstract_lef -bloat_occupied_layers $out/$design.lef
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $fill_cells $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/${design}_pg.v

# parasitics
# The flow's extraction of each corner is handed on where the layout has one;
# both levels have one since Release 2.2. A layout of an earlier release
# without them gets one extraction written under every corner's name.
if {[file exists [build_path final_slow.spef]]} {
  foreach rc_corner {slow typ fast} {
    file copy -force [build_path final_$rc_corner.spef] $out/${design}_$rc_corner.spef
  }
} else {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  foreach rc_corner {slow typ fast} {
    write_spef $out/${design}_$rc_corner.spef
  }
}

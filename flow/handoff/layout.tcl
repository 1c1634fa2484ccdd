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
# the kit's rules hold one process corner, so every corner's file comes from
# the same extraction
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
foreach rc_corner {slow typ fast} {
  write_spef $out/${design}_$rc_corner.spef
}

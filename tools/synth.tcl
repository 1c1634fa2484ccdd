set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out_dir $::env(SYNTH_OUT)

set_thread_count $::env(THREADS)

# stdcells first, since the first library sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
foreach lib $::env(SYNTH_BLOCK_LIBS) {
  read_liberty $lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_flatten_separator /

# registers stay as written, so that equivalence and the rtl checks can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# the top keeps its units as modules, optimised across their borders, so that
# every cell of the flat netlist carries its unit's path. The register file and
# the bridge keep hard borders: across them their read and write logic was
# grouped into the bridge, which hid from the layout where it belongs. The
# synchronizer wrappers keep them too: across its border the flush reset's
# test mux was merged into the sequencer's logic, which then took rst_adc_n
# straight from the pin beside the synchronized reset
set keep_hierarchy [expr {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)}]
if {$keep_hierarchy} {
  set_keep_hierarchy -all -across
  set_keep_hierarchy {csr ahb_bridge reset_sync reset_cross sync_2ff}
}

set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $::env(SYNTH_TOP) {*}$blackboxes {*}$::env(SYNTH_FILES)
# the level's constraints read the speed grade one folder up
read_sdc -read_dir /opt/signoff -read_dir [file dirname [file dirname $::env(SYNTH_SDC)]] $::env(SYNTH_SDC)

synthesize -stages $out_dir/1_synth_stages
report_results
report_cell_usage > $out_dir/1_synth.stat
if {$keep_hierarchy} {
  write_netlist -flat -paths $out_dir/1_synth.v
} else {
  write_netlist $out_dir/1_synth.v
}

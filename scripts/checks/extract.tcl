source [file dirname [info script]]/../../flow/lib/kit.tcl

# one extraction of the final database serves every corner, as the kit's rules hold one process corner
read_db $::env(ODB)
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
file mkdir $::env(OUT)
foreach corner {slow fast typ} {
  write_spef $::env(OUT)/[string map {sg13g2_stdcell_ {}} [lindex $::corner_lib($corner) 0]].spef
}

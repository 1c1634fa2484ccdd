source [file dirname [info script]]/kit.tcl

read_kit_lefs $::env(MACROS)
if {[file exists $::env(SLICE_LEF)]} {
  read_lef $::env(SLICE_LEF)
}
read_def $::env(DEF)
save_image -resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / 1200.0}] $::env(IMAGE)

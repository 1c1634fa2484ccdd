source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/stage.tcl

# the scan outputs have no counterpart in the rtl
read_kit_lefs $::env(MACROS)
if {[info exists ::env(SLICE_LEF)]} {
  read_lef $::env(SLICE_LEF)
}
load_stage $::env(STAGE)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog [build_path $::env(STAGE).equivalence.v]

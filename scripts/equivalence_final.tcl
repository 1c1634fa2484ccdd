source [file dirname [info script]]/../flow/lib/kit.tcl

read_kit_lefs $::env(MACROS)
if {[info exists ::env(SLICE_LEF)]} {
  read_lef $::env(SLICE_LEF)
}
read_verilog $::env(NETLIST)
link_design $::env(NETLIST_TOP)
set block [ord::get_db_block]

# the scan outputs have no counterpart in the rtl
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# fill, decap and antenna diodes carry no logic
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master] || $master eq "sg13g2_antennanp"} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "equivalence: $removed fill, decap and antenna cells taken out"
write_verilog [file rootname $::env(NETLIST)].equivalence.v

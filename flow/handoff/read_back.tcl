source [file dirname [info script]]/../lib/kit.tcl

# a written mode file, read as chip integration reads it: the hand-off
# netlist with the slow libraries, and no layout
set block_libs {}
if {$::env(LEVEL) eq "kluang_caf"} {
  set block_libs [list $::env(SLICE_VIEWS)/caf_slice_%CORNER%.lib]
}
read_kit_libs slow $::env(MACROS) $block_libs
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(WRITTEN)
puts "read back $::env(WRITTEN): [llength [all_clocks]] clocks"

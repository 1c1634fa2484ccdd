source [file dirname [info script]]/../lib/kit.tcl

# the hand-off netlist at both corners, as chip integration reads it, so that
# each port budget counts from the register nearest the mean clock arrival at
# either corner
set corners {slow fast}
set block_libs {}
if {$::env(LEVEL) eq "kluang_caf"} {
  set block_libs [list $::env(SLICE_VIEWS)/caf_slice_%CORNER%.lib]
}
read_kit_libs $corners $::env(MACROS) $block_libs
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)

set out $::env(OUT)
file mkdir $out
write_sdc -digits 6 $out/$::env(LEVEL)_$::env(SIGNOFF_MODE).sdc

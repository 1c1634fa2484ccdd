foreach name {DEF SPEF MACROS VIEWS PERIOD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "[file rootname [file tail $::argv0]]: no $name in the environment"
    exit 1
  }
}
source [file dirname [info script]]/../../flow/lib/kit.tcl

read_kit_lefs $::env(MACROS)
read_lef $::env(VIEWS)/caf_slice.lef
read_kit_libs typ $::env(MACROS) [list $::env(VIEWS)/caf_slice_%CORNER%.lib]
read_def $::env(DEF)
read_spef $::env(SPEF)

# the four clocks at the periods of the functional constraints, with their
# routed trees, and the top's port drivers and loads
create_clock -name clk_core -period $::env(PERIOD) [get_ports clk_core]
create_clock -name clk_fab -period 16.666 [get_ports clk_fab]
create_clock -name clk_adc -period 40.69 [get_ports clk_adc]
create_clock -name tck -period 40.0 [get_ports tck]
set_propagated_clock [all_clocks]
source [file dirname [info script]]/../../constraints/kluang_caf/boundary.sdc

foreach name {DEF SPEF MACROS PERIOD VCD SCOPE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power: no $name in the environment"
    exit 1
  }
}
source [file dirname [info script]]/../../flow/lib/kit.tcl

read_kit_lefs $::env(MACROS)
read_kit_libs typ $::env(MACROS)
read_def $::env(DEF)
read_spef $::env(SPEF)

create_clock -name clk_core -period $::env(PERIOD) [get_ports clk_core]
set_propagated_clock [all_clocks]
source [file dirname [info script]]/../../constraints/caf_slice/boundary.sdc

read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation -report_unannotated > $::env(OUT).annotation

report_power -digits 6 > $::env(OUT).groups
report_power -instances [get_cells *] -digits 6 > $::env(OUT).instances
puts "power: reports written to $::env(OUT).*"

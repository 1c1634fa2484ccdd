foreach name {DEF SPEF MACROS PERIOD SDF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "sdf: no $name in the environment"
    exit 1
  }
}
source [file dirname [info script]]/../../flow/lib/kit.tcl

read_kit_lefs $::env(MACROS)
read_kit_libs typ $::env(MACROS)
read_def $::env(DEF)
read_spef $::env(SPEF)

# the routed tree with its own delays, and the slice's port drivers and loads
create_clock -name clk_core -period $::env(PERIOD) [get_ports clk_core]
set_propagated_clock [all_clocks]
source [file dirname [info script]]/../../constraints/caf_slice/boundary.sdc

report_clock_latency
report_checks -path_delay min_max -format end -group_path_count 5

# The typical field is written as well, because the replay reads that field
# and a min::max pair would leave it empty. The dot divider is the
# simulator's, and the slashes inside instance names stay escaped.
write_sdf -divider . -digits 4 -include_typ $::env(SDF)
puts "sdf: [file size $::env(SDF)] bytes written to $::env(SDF)"

foreach name {VCD SCOPE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "top_power: no $name in the environment"
    exit 1
  }
}
source [file dirname [info script]]/top_read.tcl

read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation -report_unannotated > $::env(OUT).annotation

report_power -digits 6 > $::env(OUT).groups
report_power -instances [get_cells *] -digits 6 > $::env(OUT).instances
puts "top_power: reports written to $::env(OUT).*"

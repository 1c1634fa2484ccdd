if {![info exists ::env(SDF)] || $::env(SDF) eq ""} {
  puts "top_sdf: no SDF in the environment"
  exit 1
}
source [file dirname [info script]]/top_read.tcl

report_clock_latency
report_checks -path_delay min_max -format end -group_path_count 5

# typical values as well, which the replay reads, with the simulator's divider
write_sdf -divider . -digits 4 -include_typ $::env(SDF)
puts "top_sdf: [file size $::env(SDF)] bytes written to $::env(SDF)"

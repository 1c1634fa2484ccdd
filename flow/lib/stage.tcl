proc build_path {name} {
  return $::env(BUILD_DIR)/$name
}

proc save_stage {name} {
  write_db [build_path $name.odb]
  write_def [build_path $name.def]
}

proc load_stage {name} {
  read_db [build_path $name.odb]
}

proc set_placement_derates {} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

# worst and total slack of each clock and corner, and the paths behind them
proc report_stage_timing {name} {
  set corners $::corners
  set report [build_path $name.timing.rpt]
  set file [open $report w]
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
    with_output_to_variable paths {
      report_checks {*}$scope -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
      report_checks {*}$scope -path_delay min -group_path_count 3 -digits 3
    }
    puts $file "corner $corner"
    puts $file $paths
  }
  close $file
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
    foreach clock_name [concat [lmap clock [get_clocks *] {get_name $clock}] asynchronous] {
      foreach delay {max min} {
        set worst ""
        set total 0.0
        foreach path [find_timing_paths {*}$scope -path_group $clock_name -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
          set slack [get_property $path slack]
          set total [expr {$total + $slack}]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst eq ""} {
          set paths [find_timing_paths {*}$scope -path_group $clock_name -path_delay $delay -group_path_count 1]
          if {[llength $paths] == 0} {
            continue
          }
          set worst [get_property [lindex $paths 0] slack]
        }
        puts [format "timing %s %s %s %s: worst %.3f ns, total %.3f ns" $name $corner $clock_name [expr {$delay eq "max" ? "setup" : "hold"}] $worst $total]
      }
    }
  }
}

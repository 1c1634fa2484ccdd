# a constraint that matches nothing is an error, not a warning
proc read_constraints {sdc} {
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  if {[regexp {WARNING STA-\d+} $messages]} {
    error "constraints: $sdc has lines that match nothing or do nothing"
  }
}

# an endpoint whose hold check is cut on purpose still counts as constrained
# when a setup or delay bound reaches it; spare flops have their clock pins tied
# low and are left unclocked on purpose
proc check_constraints {} {
  with_output_to_variable messages { check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks }
  puts -nonewline $messages
  set gaps 0
  set section ""
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning: .*unconstrained endpoint} $line]} {
      set section endpoints
    } elseif {[regexp {^Warning: .*unclocked register} $line]} {
      set section unclocked
    } elseif {$section eq "unclocked" && [regexp {^\s+(\S+)$} $line -> pin]} {
      if {![string match {spare_*} $pin]} {
        incr gaps
      }
    } elseif {[regexp {^Warning:} $line]} {
      set section other
      incr gaps
    } elseif {$section eq "endpoints" && [regexp {^\s+(\S+)$} $line -> pin]} {
      if {[llength [find_timing_paths -to [get_pins $pin] -path_delay max -group_path_count 1]] == 0} {
        puts "constraints: $pin has no timing check"
        incr gaps
      }
    }
  }
  if {$gaps > 0} {
    error "constraints: check_setup reports $gaps gaps"
  }
}

proc check_supplies {nets} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "supply: $open pins not connected"
  }
  foreach net $nets {
    check_power_grid -net $net -error_file [build_path $net.grid.rpt]
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro: [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro: [$inst getName] leaves the die"
    }
    foreach other $boxes {
      lassign $other name xl yl xh yh
      if {[$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl} {
        error "macro: [$inst getName] overlaps $name"
      }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

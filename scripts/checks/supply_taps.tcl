source [file dirname [info script]]/layout.tcl
read_layout

# a tap belongs to an edge when it lies within this distance of it
set edge_band 50.0
set die_width [expr {$die_right - $die_left}]

set taps {}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL"} {
    fail "no supply port $supply"
    continue
  }
  set count 0
  foreach pin [$bterm getBPins] {
    incr count
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne "TopMetal2"} {
        fail "$supply tap at [box_um $box] is on $layer"
      }
    }
    lassign [box_um [$pin getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    if {$die_top - $y1 <= $edge_band} {
      lappend taps [list north $x $supply]
    } elseif {$y0 - $die_bottom <= $edge_band} {
      lappend taps [list south $x $supply]
    } else {
      fail [format "%s tap at x %.2f y %.2f is on neither the north nor the south edge" $supply $x $y0]
    }
  }
  if {$count == 5} {
    pass "$supply has 5 taps"
  } else {
    fail "$supply has $count taps, not 5"
  }
}

# alternating along each edge, and spread so that no gap exceeds 1.5 even pitches
foreach edge {north south} {
  set row [lsort -real -index 1 [lsearch -all -inline -index 0 $taps $edge]]
  set count [llength $row]
  if {$count < 2 || [llength [lsearch -all -index 2 $row VDD]] == 0 || [llength [lsearch -all -index 2 $row VSS]] == 0} {
    fail "the $edge edge has $count taps, not both supplies"
    continue
  }
  set nets [lmap tap $row {lindex $tap 2}]
  set places [lmap tap $row {format %.1f [lindex $tap 1]}]
  set alternate 1
  for {set i 1} {$i < $count} {incr i} {
    if {[lindex $nets $i] eq [lindex $nets $i-1]} {
      set alternate 0
    }
  }
  if {$alternate} {
    pass "$edge taps alternate: [join $nets { }] at x [join $places { }] um"
  } else {
    fail "$edge taps do not alternate: [join $nets { }] at x [join $places { }] um"
  }
  set pitch [expr {$die_width / $count}]
  set gaps [list [expr {2 * ([lindex $row 0 1] - $die_left)}]]
  for {set i 1} {$i < $count} {incr i} {
    lappend gaps [expr {[lindex $row $i 1] - [lindex $row $i-1 1]}]
  }
  lappend gaps [expr {2 * ($die_right - [lindex $row end 1])}]
  set widest [tcl::mathfunc::max {*}$gaps]
  set message [format "%s taps spread: widest gap %.1f um against an even pitch of %.1f um (ends counted twice)" $edge $widest $pitch]
  if {$widest <= 1.5 * $pitch} {
    pass $message
  } else {
    fail $message
  }
}

# a supply reaches both edges
foreach supply {VDD VSS} {
  set edges [lsort -unique [lmap tap [lsearch -all -inline -index 2 $taps $supply] {lindex $tap 0}]]
  if {$edges eq {north south}} {
    pass "$supply taps on both edges"
  } else {
    fail "$supply taps only on: $edges"
  }
}

finish "supply taps"

source [file dirname [info script]]/layout.tcl
read_layout

set target 52.0
set tolerance 1.0

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# the outline is one rectangle
set file [open $::env(DEF)]
while {[gets $file line] >= 0 && ![regexp {^DIEAREA(.*);} $line -> points]} {}
close $file
if {[regexp -all {\(} $points] != 2} {
  fail "the die is not a rectangle: $points"
}
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# area of the current synthesized netlist, cells and memories, in the fixed outline
set netlist $::env(SYNTH_NETLIST)
if {![file exists $netlist]} {
  fail "no synthesized netlist $netlist"
  finish utilization
}
set synthesized 0.0
set unknown {}
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S} $line -> cell]} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      lappend unknown $cell
      continue
    }
    set synthesized [expr {$synthesized + [master_area $master]}]
  }
}
close $file
if {[llength $unknown]} {
  fail "cells without a LEF in $netlist: [lsort -unique $unknown]"
}
if {$synthesized == 0.0} {
  fail "no cells read from $netlist"
  finish utilization
}

# area in the final layout, fill left out
set placed 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  set placed [expr {$placed + [master_area $master]}]
  incr cells
}

set netlist_utilization [expr {100.0 * $synthesized / $core_area}]
set final [expr {100.0 * $placed / $core_area}]
set message [format "utilization %.2f%% of the synthesized netlist (%.0f um2 in the %.2f x %.2f um core), target %.0f%% +- %.0f point; final layout %.2f%% (%d cells and memories, %.0f um2)" \
  $netlist_utilization $synthesized [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $target $tolerance $final $cells $placed]
if {abs($netlist_utilization - $target) <= $tolerance} {
  pass $message
} else {
  fail $message
}

finish utilization

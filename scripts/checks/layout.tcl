source [file dirname [info script]]/../../flow/lib/kit.tcl

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "PASS $message"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# the final DEF with the kit, memory and slice abstracts
proc read_layout {} {
  read_kit_lefs $::env(MACROS)
  if {$::level eq "kluang_caf"} {
    read_lef $::env(SLICE_LEF)
  }
  if {![file exists $::env(DEF)]} {
    fail "no layout $::env(DEF)"
    finish
  }
  read_def $::env(DEF)
  set ::block [ord::get_db_block]
  lassign [box_um [$::block getDieArea]] ::die_left ::die_bottom ::die_right ::die_top
}

proc finish {{name check}} {
  if {$::failures > 0} {
    puts "$name: $::failures failures"
    exit 1
  }
  puts "$name: passed"
  exit 0
}

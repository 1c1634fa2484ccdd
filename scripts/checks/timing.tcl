source [file dirname [info script]]/layout.tcl

set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]

# parasitics are named by the corner's cell library
proc spef_file {dir corner} {
  return $dir/[string map {sg13g2_stdcell_ {}} [lindex $::corner_lib($corner) 0]].spef
}

proc need_file {path} {
  if {![file exists $path]} {
    fail "no file $path"
    finish $::check
  }
}

proc read_spef_checked {args} {
  need_file [lindex $args end]
  read_spef {*}$args
}

# the unannotated count is read back, because parasitics of another layout read
# silently; a driver with no load, such as an unused memory output, needs none
proc check_annotation {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text]} {
    fail "parasitic annotation report not read"
    return
  }
  set missing 0
  set partial 0
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {Found \d+ (partially )?unannotated} $line -> part]} {
      set section [expr {$part ne "" ? "partial" : "missing"}]
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if {$pin eq ""} {
      set pin [get_pins -quiet $name]
    }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin ne "" && ($net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0)} {
      continue
    }
    incr $section
  }
  if {$missing + $partial > 0} {
    fail "$missing unannotated and $partial partially annotated drivers with loads: the parasitics are not of this layout"
  }
}

# one level at one corner in one mode, with propagated clocks and 5% derates from the mode's constraints
proc read_level_timing {} {
  set block_libs {}
  if {$::level eq "kluang_caf"} {
    set block_libs [list $::env(SLICE_VIEWS)/caf_slice_%CORNER%.lib]
    need_file [string map [list %CORNER% $::corner] [lindex $block_libs 0]]
  }
  need_file $::env(ODB)
  read_kit_libs [list $::corner] $::env(MACROS) $block_libs
  read_db $::env(ODB)
  set ::block [ord::get_db_block]
  set ::env(SIGNOFF_MODE) $::mode
  set ::clock_tree_built 1
  need_file $::constraints/$::level/$::mode.sdc
  read_sdc $::constraints/$::level/$::mode.sdc
  read_spef_checked [spef_file $::env(PARASITICS) $::corner]
  check_annotation
}

set ::platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

array set ::corner_lib {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}

proc read_kit_lefs {macros} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $::sram_dir/lef/$macro.lef
  }
}

# several corners share one session, each with its own libraries; block_libs
# name a block's views with %CORNER% in place of the corner
proc read_kit_libs {corners macros {block_libs {}}} {
  set scope {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set scope [list -corner $corner]
    }
    lassign $::corner_lib($corner) cell_lib macro_suffix
    read_liberty {*}$scope $::platform_dir/lib/$cell_lib.lib
    foreach macro $macros {
      read_liberty {*}$scope $::sram_dir/lib/${macro}_$macro_suffix.lib
    }
    foreach lib $block_libs {
      read_liberty {*}$scope [string map [list %CORNER% $corner] $lib]
    }
  }
}

proc kit_dont_use {} {
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}
}

proc kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# sign-off times setup on its extraction's capacitance times 1.12 and hold on
# times 0.88, so the estimates and the extracted parasitics of each corner
# carry the same factor; without it long nets on weak buffers passed here and
# missed sign-off by 0.3 ns
array set ::corner_capacitance {slow 1.12 fast 0.88 typ 1.0}

# cut resistances of the technology LEF, in ohms
proc kit_cut_resistances {} {
  set file [open $::platform_dir/lef/sg13g2_tech.lef]
  set lines [split [read $file] "\n"]
  close $file
  set cuts {}
  set layer ""
  set cut 0
  foreach line $lines {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^END\s} $line]} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    }
  }
  if {[dict size $cuts] == 0} {
    error "no cut resistance in $::platform_dir/lef/sg13g2_tech.lef"
  }
  return $cuts
}

# the platform's setRC.tcl gives each via a tenth of the LEF's resistance for
# the estimates, and set_layer_rc -via writes it into the technology, which
# every saved database keeps and extraction reads; the LEF's values are put
# back before extraction, as sign-off does
proc kit_cut_rc {} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} [kit_cut_resistances] {
    [$tech findLayer $layer] setResistance $ohms
  }
}

proc kit_wire_rc {} {
  source $::platform_dir/setRC.tcl
  set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : {}}]
  set file [open $::platform_dir/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set factor $::corner_capacitance($corner)
    foreach line $lines {
      if {[regexp {^\s*(set_layer_rc -layer \S+|set_wire_rc -(?:signal|clock)) -resistance (\S+) -capacitance (\S+)} $line -> command resistance capacitance]} {
        {*}$command {*}$scope -resistance $resistance -capacitance [expr {$capacitance * $factor}]
      }
    }
  }
}

# One extraction serves every corner, as the kit's rules hold one process
# corner. A corner's file is the plain one with its capacitance unit scaled by
# the corner's factor, which is how sign-off writes its own.
proc kit_extract {plain} {
  kit_cut_rc
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $plain
}

proc kit_corner_spef {plain corner out} {
  set file [open $plain]
  set text [read $file]
  close $file
  if {![regexp -indices {\n\*C_UNIT\s+([0-9.eE+-]+)\s+[A-Z]+} [string range $text 0 4000] -> unit]} {
    error "no capacitance unit in the head of $plain"
  }
  set value [expr {[string range $text {*}$unit] * $::corner_capacitance($corner)}]
  set file [open $out w]
  puts -nonewline $file [string replace $text {*}$unit $value]
  close $file
}

# the extraction, each corner's file scaled as sign-off scales it, and every
# corner read back into the timer
proc kit_extract_corners {prefix} {
  kit_extract ${prefix}.spef
  foreach rc_corner {slow typ fast} {
    kit_corner_spef ${prefix}.spef $rc_corner ${prefix}_$rc_corner.spef
  }
  kit_read_spef $prefix
}

# the timer keeps its estimates until the extraction is read back
proc kit_read_spef {prefix} {
  set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : {}}]
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner ${prefix}_$corner.spef
    }
  } else {
    read_spef ${prefix}_[lindex $corners 0].spef
  }
}

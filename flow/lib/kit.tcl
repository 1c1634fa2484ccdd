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
# times 0.88, so the estimates of each corner carry the same factor; without
# it long nets on weak buffers passed here and missed sign-off by 0.3 ns
array set ::corner_capacitance {slow 1.12 fast 0.88 typ 1.0}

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

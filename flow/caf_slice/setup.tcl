source [file dirname [info script]]/../lib/kit.tcl
source [file dirname [info script]]/../lib/stage.tcl
source [file dirname [info script]]/../lib/scan.tcl
source [file dirname [info script]]/../lib/checks.tcl
source [file dirname [info script]]/../lib/floorplan.tcl
source [file dirname [info script]]/../lib/fanout.tcl
source [file dirname [info script]]/../lib/spares.tcl

set design caf_slice
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist}
set corners $::env(CORNER)
set corner [lindex $corners 0]

# topmetal1 supply straps, in pairs
set strap_width 3.0
set strap_spacing 6.0
set strap_pitch 75.6
set strap_offset 18.0

set_thread_count $::env(THREADS)
read_kit_lefs $macros
read_kit_libs $corners $macros

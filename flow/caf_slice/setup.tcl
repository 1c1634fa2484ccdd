source [file dirname [info script]]/../lib/kit.tcl
source [file dirname [info script]]/../lib/stage.tcl
source [file dirname [info script]]/../lib/scan.tcl
source [file dirname [info script]]/../lib/checks.tcl
source [file dirname [info script]]/../lib/floorplan.tcl

set design caf_slice
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist}
set corner $::env(CORNER)

set_thread_count $::env(THREADS)
read_kit_lefs $macros
read_kit_libs $corner $macros

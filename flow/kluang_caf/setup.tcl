source [file dirname [info script]]/../lib/kit.tcl
source [file dirname [info script]]/../lib/stage.tcl
source [file dirname [info script]]/../lib/scan.tcl
source [file dirname [info script]]/../lib/checks.tcl
source [file dirname [info script]]/../lib/floorplan.tcl

set design kluang_caf
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set corner $::env(CORNER)
set slice_views $::env(SLICE_VIEWS)

set_thread_count $::env(THREADS)
read_kit_lefs $macros
read_lef $slice_views/caf_slice.lef
read_kit_libs $corner $macros
read_liberty $slice_views/caf_slice_$corner.lib

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/eco.tcl

apply_eco $::env(ECO_FROM) $::env(ECO_PATCH)
estimate_parasitics -placement
report_stage_timing 5_eco
save_stage 5_eco

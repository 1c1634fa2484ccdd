# abstract views are written without port drivers, because the timing model
# would otherwise count the driver into every arc
if {![info exists ::env(SDC_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

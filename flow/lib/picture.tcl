source [file dirname [info script]]/kit.tcl

read_kit_lefs $::env(MACROS)
read_def $::env(DEF)
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / 1200.0}] $::env(IMAGE)

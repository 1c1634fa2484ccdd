# chains 0 to 19 shift on clk_core, 20 on clk_fab, 21 on clk_adc, 22 on tck
set core_chains {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_chains $chain
}
foreach {arrival chains} [list $core_arrival $core_chains $fabric_arrival 20 $adc_arrival 21 $test_arrival 22] {
    foreach chain $chains {
        set_input_delay {*}$arrival -max 8.3 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$arrival -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$arrival -max 7.5 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$arrival -min 0.0 [get_ports "scan_out\[$chain\]"]
    }
}

# test_mode and scan_en reach every domain
set clock_option {}
foreach arrival [list $core_arrival $fabric_arrival $adc_arrival $test_arrival] {
    set_input_delay {*}$arrival -max 8.3 {*}$clock_option [get_ports {test_mode scan_en}]
    set_input_delay {*}$arrival -min 0.0 {*}$clock_option [get_ports {test_mode scan_en}]
    set clock_option -add_delay
}

set scan_budget [expr {0.6 * $core_period}]

set_input_delay {*}$core_arrival -max $scan_budget [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {scan_in* scan_en test_mode}]

set_output_delay {*}$core_arrival -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports scan_out*]

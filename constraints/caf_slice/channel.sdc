set channel_budget [expr {0.6 * $core_period}]

set_input_delay {*}$core_arrival -max $channel_budget [get_ports {ch_in_valid ch_in_data*}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {ch_in_valid ch_in_data*}]

set_output_delay {*}$core_arrival -max $channel_budget [get_ports {ch_out_valid ch_out_data*}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {ch_out_valid ch_out_data*}]

set adc_inputs [get_ports {adc_valid adc_i adc_q}]
set_input_delay {*}$adc_arrival -max 18.0 $adc_inputs
set_input_delay {*}$adc_arrival -min 0.0 $adc_inputs

# rst_adc_n is asynchronous and only reaches reset synchronizers (and every
# clk_adc register's reset in scan), so it is bounded to one period instead
set_max_delay $adc_period -ignore_clock_latency -from [get_ports rst_adc_n]
# rst_adc_n is resynchronized wherever it is released, so it needs no removal check
set_false_path -hold -from [get_ports rst_adc_n]

set_input_delay {*}$test_arrival -max 8.3 [get_ports {tms tdi}]
set_input_delay {*}$test_arrival -min 0.0 [get_ports {tms tdi}]

# tdo leaves on the falling edge of tck, so it has half a period to the pin
set_output_delay {*}$test_arrival -max 7.5 [get_ports tdo]
set_output_delay {*}$test_arrival -min 0.0 [get_ports tdo]

# trst_n is asynchronous and only reaches reset synchronizers (and every
# tck register's reset in scan), so it is bounded to one period instead
set_max_delay $test_period -ignore_clock_latency -from [get_ports trst_n]
# trst_n is resynchronized wherever it is released, so it needs no removal check
set_false_path -hold -from [get_ports trst_n]

# rst_core_n is asynchronous and only reaches the reset synchronizer, or every
# register's reset in scan, so it is bounded to one period instead of timed
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# the release of rst_core_n is resynchronized, so it needs no removal check
set_false_path -hold -from [get_ports rst_core_n]

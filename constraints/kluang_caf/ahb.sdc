set ahb_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hmastlock ahb_hwdata ahb_hready}]
set_input_delay {*}$fabric_arrival -max 8.3 $ahb_inputs
set_input_delay {*}$fabric_arrival -min 0.0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata irq}]
set_output_delay {*}$fabric_arrival -max 7.5 $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0.0 $ahb_outputs

# rst_fab_n is asynchronous and only reaches reset synchronizers (and every
# clk_fab register's reset in scan), so it is bounded to one period instead
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports rst_fab_n]
# rst_fab_n is resynchronized wherever it is released, so it needs no removal check
set_false_path -hold -from [get_ports rst_fab_n]

create_clock -name clk_core -period 6.666 [get_ports clk_core]
create_clock -name clk_fab -period 16.666 [get_ports clk_fab]
create_clock -name clk_adc -period 40.69 [get_ports clk_adc]
create_clock -name tck -period 40.0 [get_ports tck]
foreach {clock setup} {clk_core 0.25 clk_fab 0.5 clk_adc 1.2 tck 0.5} {
  set_clock_uncertainty -setup $setup [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# adc
set adc_inputs [get_ports {adc_valid adc_i[*] adc_q[*]}]
set_input_delay -clock clk_adc -max 18.0 $adc_inputs
set_input_delay -clock clk_adc -min 0.0 $adc_inputs

# ahb-lite and irq
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set_input_delay -clock clk_fab -max 8.3 $ahb_inputs
set_input_delay -clock clk_fab -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_output_delay -clock clk_fab -max 7.5 $ahb_outputs
set_output_delay -clock clk_fab -min 0.0 $ahb_outputs

# jtag
set_input_delay -clock tck -max 8.3 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 7.5 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# scan chains, each on the clock it shifts on
for {set chain 0} {$chain < 23} {incr chain} {
  set clock [expr {$chain < 20 ? "clk_core" : [lindex {clk_fab clk_adc tck} [expr {$chain - 20}]]}]
  set_input_delay -clock $clock -max 8.3 [get_ports "scan_in\[$chain\]"]
  set_input_delay -clock $clock -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay -clock $clock -max 7.5 [get_ports "scan_out\[$chain\]"]
  set_output_delay -clock $clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# the chains shift only with scan_en high, so in func only hold is timed at
# the scan ports
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

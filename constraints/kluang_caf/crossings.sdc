# synthesis keeps the units as modules, so a pattern that spans a unit's
# border is matched against each cell's full name. No filter on the cells:
# the sign-off timer does not know is_hierarchical and would return none
proc cells_by_path {pattern} {
    set cells {}
    foreach cell [get_cells -hierarchical *] {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    return $cells
}

proc crossing_cells {patterns} {
    must_match "clock domain crossings" cells_by_path $patterns
}

proc synchronizer_inputs {pattern} {
    set cells [crossing_cells $pattern]
    must_match "clock domain crossings at $pattern" [list get_pins -quiet -of_objects $cells -filter] {{name == D}}
}

# adc fifo pointers

# the write pointer is Gray coded and must settle within one clk_core period,
# so that no two of its values meet at the synchronizer
set write_pointer [synchronizer_inputs *u_adc_cdc?g_sync*u_write_sync?stage1*]
set_max_delay $gray_bound -ignore_clock_latency -from [get_clocks clk_adc] -to $write_pointer
# hold has no meaning between unrelated clocks at a synchronizer
set_false_path -hold -from [get_clocks clk_adc] -to $write_pointer

# the read pointer is Gray coded too, and bounded below one period of the
# faster clock rather than one clk_adc period, which would let a pointer one
# ahead reach the write side
set read_pointer [synchronizer_inputs *u_adc_cdc?g_sync*u_read_sync?stage1*]
set_max_delay $gray_bound -ignore_clock_latency -from [get_clocks clk_core] -to $read_pointer
# hold has no meaning between unrelated clocks at a synchronizer
set_false_path -hold -from [get_clocks clk_core] -to $read_pointer

# fifo entries are written before the write pointer that exposes them, so
# they are held while the core side reads them
set fifo_entries [crossing_cells *u_adc_cdc?g_entry*value*]
set_max_delay $core_period -ignore_clock_latency -from $fifo_entries -to [get_clocks clk_core]
# held fifo entries need no hold check at the core side
set_false_path -hold -from $fifo_entries -to [get_clocks clk_core]

# the overflow toggle changes at most once per clk_adc period
set overflow [synchronizer_inputs *u_adc_cdc?u_overflow_sync?stage1*]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_adc] -to $overflow
# hold has no meaning between unrelated clocks at a synchronizer
set_false_path -hold -from [get_clocks clk_adc] -to $overflow

# ahb bridge

# the request toggle changes once per transfer
set request [synchronizer_inputs *u_ahb_bridge?u_request_sync?stage1*]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to $request
# hold has no meaning between unrelated clocks at a synchronizer
set_false_path -hold -from [get_clocks clk_fab] -to $request

# the request fields are loaded before the toggle and held until the
# acknowledge returns
set request_fields [crossing_cells *u_ahb_bridge?held_*]
set_max_delay $core_period -ignore_clock_latency -from $request_fields -to [get_clocks clk_core]
# held request fields need no hold check at the core side
set_false_path -hold -from $request_fields -to [get_clocks clk_core]

# the acknowledge toggle changes once per transfer
set acknowledge [synchronizer_inputs *u_ahb_bridge?u_acknowledge_sync?stage1*]
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks clk_core] -to $acknowledge
# hold has no meaning between unrelated clocks at a synchronizer
set_false_path -hold -from [get_clocks clk_core] -to $acknowledge

# the response is loaded before the acknowledge toggle and held until the
# next request
set response [crossing_cells *u_ahb_bridge?response_*]
set_max_delay $fabric_period -ignore_clock_latency -from $response -to [get_clocks clk_fab]
# held response needs no hold check at the fabric side
set_false_path -hold -from $response -to [get_clocks clk_fab]

# the interrupt is a level from a core register
set interrupt [synchronizer_inputs *u_ahb_slave?u_irq_sync?stage1*]
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks clk_core] -to $interrupt
# hold has no meaning between unrelated clocks at a synchronizer
set_false_path -hold -from [get_clocks clk_core] -to $interrupt

# mbist register

# the update toggle changes once per Update-DR, at least four tck periods apart
set update [synchronizer_inputs *u_mbist_ctrl?u_update_sync?stage1*]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to $update
# hold has no meaning between unrelated clocks at a synchronizer
set_false_path -hold -from [get_clocks tck] -to $update

# the update fields are loaded with the toggle and held until the next Update-DR
set update_fields [crossing_cells {*u_jtag_tap?update_start* *u_jtag_tap?update_select* *u_jtag_tap?update_sig_sel*}]
set_max_delay $core_period -ignore_clock_latency -from $update_fields -to [get_clocks clk_core]
# held update fields need no hold check at the core side
set_false_path -hold -from $update_fields -to [get_clocks clk_core]

# each status bit is held in the core while the tap samples it. FAIL is set a
# clk_core cycle before DONE, so every bit is bounded to one clk_core period
# to keep that order at the tap, where a capture must never see DONE without
# the FAIL of the same run
set status [synchronizer_inputs *u_jtag_tap?g_status_sync*u_sync?stage1*]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $status
# hold has no meaning between unrelated clocks at a synchronizer
set_false_path -hold -from [get_clocks clk_core] -to $status

# reset crossings

# another domain's raw reset reaches a crossing half only at the first stage
# of the synchronizer that asserts and releases it on the half's clock, so
# both flops of a handshake clear on one edge. It is bounded to one clk_core
# period, as the toggles are
set core_reset_stages [synchronizer_inputs {*u_rst_bridge_core?stage1* *u_rst_mbist_crossing?stage1* *u_flush_reset?stage1*}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_fab_n trst_n rst_adc_n}] -to $core_reset_stages
# hold has no meaning between unrelated clocks at a synchronizer
set_false_path -hold -from [get_ports {rst_fab_n trst_n rst_adc_n}] -to $core_reset_stages

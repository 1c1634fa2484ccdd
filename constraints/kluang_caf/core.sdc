# rst_core_n is asynchronous and only reaches reset synchronizers (and every
# clk_core register's reset in scan), so it is bounded to one period instead
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# rst_core_n is resynchronized wherever it is released, so it needs no removal check
set_false_path -hold -from [get_ports rst_core_n]

# each slice synchronizes rst_core_n itself, so its reset pin gets the same
# bound as the reset synchronizers here
set slices [must_match "slice resets" {get_cells -quiet -hierarchical -filter} {{ref_name == caf_slice}}]
set slice_resets [must_match "slice resets" [list get_pins -quiet -of_objects $slices -filter] {{name == rst_core_n}}]
# the slice reset pin is asynchronous, bounded like the port
set_max_delay $core_period -ignore_clock_latency -to $slice_resets
# the slice reset pin is asynchronous and has no hold check
set_false_path -hold -to $slice_resets

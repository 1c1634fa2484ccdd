# core clock period of the speed grade in func and bist; CORE_PERIOD in the
# environment builds another grade from the same files
set func_core_period 6.666
if {[info exists ::env(CORE_PERIOD)]} {
    set func_core_period $::env(CORE_PERIOD)
}

# A Gray-coded pointer between clk_adc and clk_core settles within 72% of the
# functional core period (4.8 ns at 6.666 ns), below one period of the faster
# clock with room for the synchronizer's setup and the skew between bits.
set gray_bound [format %.3f [expr {0.72 * $func_core_period}]]

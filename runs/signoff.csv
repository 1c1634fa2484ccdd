name,figure,value
caf_slice,bench_batch_end_ns,978516
caf_slice,bench_batch_start_ns,809840
caf_slice,bench_pass_cycles,1036
caf_slice,cell_area_um2,282698
caf_slice,core_area_um2,784129
caf_slice,die_area_um2,790813
caf_slice,excepted_endpoints,1396
caf_slice,exceptions,8
caf_slice,hold_slack_ns,0.095116
caf_slice,max_delays_ns,46.666
caf_slice,period_ns,6.666
caf_slice,power_mw,23.1179
caf_slice,setup_slack_ns,0.656609
caf_slice,synth_cells,15740
caf_slice,timed_endpoints,14704
caf_slice,wire_length_um,967472
kluang_caf,bench_batch_end_ns,978516
kluang_caf,bench_batch_start_ns,809840
kluang_caf,bench_pass_cycles,1036
kluang_caf,cell_area_um2,588152
kluang_caf,core_area_um2,4.78645e+06
kluang_caf,die_area_um2,4.80749e+06
kluang_caf,excepted_endpoints,10344
kluang_caf,exceptions,44
kluang_caf,hold_slack_ns,0.083763
kluang_caf,max_delays_ns,108.822
kluang_caf,multicycles,3
kluang_caf,period_ns,6.666
kluang_caf,power_mw,117.613
kluang_caf,setup_slack_ns,0.36138
kluang_caf,synth_cells,22265
kluang_caf,timed_endpoints,39275
kluang_caf,wire_length_um,2.612e+06

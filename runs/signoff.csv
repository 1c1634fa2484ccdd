name,figure,value
caf_slice,bench_batch_end_ns,1.02063e+06
caf_slice,bench_batch_start_ns,810840
caf_slice,bench_pass_cycles,1036
caf_slice,cell_area_um2,301492
caf_slice,core_area_um2,814813
caf_slice,die_area_um2,821595
caf_slice,excepted_endpoints,1396
caf_slice,exceptions,8
caf_slice,hold_slack_ns,0.08033
caf_slice,max_delays_ns,48.333
caf_slice,period_ns,8.333
caf_slice,power_mw,23.4323
caf_slice,setup_slack_ns,1.11206
caf_slice,synth_cells,16362
caf_slice,timed_endpoints,16213
caf_slice,wire_length_um,943643
kluang_caf,bench_batch_end_ns,1.02063e+06
kluang_caf,bench_batch_start_ns,810840
kluang_caf,bench_pass_cycles,1036
kluang_caf,cell_area_um2,622773
kluang_caf,core_area_um2,4.97109e+06
kluang_caf,die_area_um2,4.99228e+06
kluang_caf,excepted_endpoints,11364
kluang_caf,exceptions,42
kluang_caf,hold_slack_ns,0.050991
kluang_caf,max_delays_ns,111.689
kluang_caf,multicycles,3
kluang_caf,period_ns,8.333
kluang_caf,power_mw,123.254
kluang_caf,setup_slack_ns,0.621156
kluang_caf,synth_cells,25953
kluang_caf,timed_endpoints,41958
kluang_caf,wire_length_um,2.91148e+06

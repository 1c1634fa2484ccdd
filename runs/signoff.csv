name,figure,value
caf_slice,bench_batch_end_ns,1.02063e+06
caf_slice,bench_batch_start_ns,810840
caf_slice,bench_pass_cycles,1036
caf_slice,cell_area_um2,302052
caf_slice,core_area_um2,814813
caf_slice,die_area_um2,821595
caf_slice,excepted_endpoints,1396
caf_slice,exceptions,8
caf_slice,hold_slack_ns,0.077766
caf_slice,max_delays_ns,48.333
caf_slice,period_ns,8.333
caf_slice,power_mw,23.1527
caf_slice,setup_slack_ns,0.900478
caf_slice,synth_cells,16346
caf_slice,timed_endpoints,16213
caf_slice,wire_length_um,937454
caf_slice_eco,bench_batch_end_ns,1.02063e+06
caf_slice_eco,bench_batch_start_ns,810840
caf_slice_eco,bench_pass_cycles,1036
caf_slice_eco,cell_area_um2,302052
caf_slice_eco,core_area_um2,814813
caf_slice_eco,die_area_um2,821595
caf_slice_eco,excepted_endpoints,1396
caf_slice_eco,exceptions,8
caf_slice_eco,hold_slack_ns,0.077766
caf_slice_eco,max_delays_ns,48.333
caf_slice_eco,period_ns,8.333
caf_slice_eco,power_mw,23.1545
caf_slice_eco,setup_slack_ns,0.90046
caf_slice_eco,synth_cells,16362
caf_slice_eco,timed_endpoints,16213
caf_slice_eco,wire_length_um,940592
kluang_caf,bench_batch_end_ns,1.02063e+06
kluang_caf,bench_batch_start_ns,810840
kluang_caf,bench_pass_cycles,1036
kluang_caf,cell_area_um2,630061
kluang_caf,core_area_um2,4.97109e+06
kluang_caf,die_area_um2,4.99228e+06
kluang_caf,excepted_endpoints,11284
kluang_caf,exceptions,42
kluang_caf,hold_slack_ns,0.029125
kluang_caf,max_delays_ns,111.689
kluang_caf,multicycles,3
kluang_caf,period_ns,8.333
kluang_caf,power_mw,121.53
kluang_caf,setup_slack_ns,0.660816
kluang_caf,synth_cells,25860
kluang_caf,timed_endpoints,41958
kluang_caf,wire_length_um,2.84669e+06
kluang_caf_eco,bench_batch_end_ns,1.02063e+06
kluang_caf_eco,bench_batch_start_ns,810840
kluang_caf_eco,bench_pass_cycles,1036
kluang_caf_eco,cell_area_um2,630061
kluang_caf_eco,core_area_um2,4.97109e+06
kluang_caf_eco,die_area_um2,4.99228e+06
kluang_caf_eco,excepted_endpoints,11368
kluang_caf_eco,exceptions,42
kluang_caf_eco,hold_slack_ns,0.029172
kluang_caf_eco,max_delays_ns,111.689
kluang_caf_eco,multicycles,3
kluang_caf_eco,period_ns,8.333
kluang_caf_eco,power_mw,121.545
kluang_caf_eco,setup_slack_ns,0.660486
kluang_caf_eco,synth_cells,25902
kluang_caf_eco,timed_endpoints,41958
kluang_caf_eco,wire_length_um,2.85702e+06

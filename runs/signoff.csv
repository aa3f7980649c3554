name,figure,value
cr_slice,bench_cycles,1400
cr_slice,bench_loop_delay_cycles,13
cr_slice,bench_symbols_per_cycle,64
cr_slice,cell_area_um2,6669.93
cr_slice,core_area_um2,13555.1
cr_slice,die_area_um2,14591.3
cr_slice,excepted_endpoints,0
cr_slice,exceptions,2
cr_slice,hold_slack_ns,0.015929
cr_slice,period_ns,1
cr_slice,power_mw,48.1965
cr_slice,setup_slack_ns,0.013942
cr_slice,synth_cells,47200
cr_slice,timed_endpoints,15304
cr_slice,wire_length_um,173511
cr_top,bench_cycles,1400
cr_top,bench_loop_delay_cycles,13
cr_top,bench_symbols_per_cycle,64
cr_top,cell_area_um2,1343.15
cr_top,core_area_um2,151552
cr_top,die_area_um2,152172
cr_top,excepted_endpoints,276
cr_top,exceptions,8
cr_top,hold_slack_ns,0.020092
cr_top,max_delays_ns,1
cr_top,period_ns,1
cr_top,power_mw,393.119
cr_top,setup_slack_ns,0.03286
cr_top,synth_cells,4970
cr_top,timed_endpoints,8996
cr_top,wire_length_um,297409

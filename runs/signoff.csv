name,figure,value
narita_psw,bench_bist_cycles,20489
narita_psw,bench_cycles_per_block,221.5
narita_psw,bench_slice_cycles_per_block,888.7
narita_psw,cell_area_um2,973302
narita_psw,core_area_um2,2.98604e+06
narita_psw,die_area_um2,1.00023e+07
narita_psw,excepted_endpoints,1788
narita_psw,exceptions,8
narita_psw,hold_slack_ns,0.078213
narita_psw,max_delays_ns,8.7
narita_psw,period_ns,8.7
narita_psw,power_mw,128.951
narita_psw,setup_slack_ns,0.443587
narita_psw,synth_cells,35146
narita_psw,timed_endpoints,67541
narita_psw,wire_length_um,5.70528e+06
psw_slice,bench_bist_cycles,20489
psw_slice,bench_cycles_per_block,221.5
psw_slice,bench_slice_cycles_per_block,888.7
psw_slice,cell_area_um2,551844
psw_slice,core_area_um2,1.65858e+06
psw_slice,die_area_um2,1.68158e+06
psw_slice,excepted_endpoints,0
psw_slice,exceptions,4
psw_slice,hold_slack_ns,0.048463
psw_slice,period_ns,8.7
psw_slice,power_mw,20
psw_slice,setup_slack_ns,1.0163
psw_slice,synth_cells,21866
psw_slice,timed_endpoints,37508
psw_slice,wire_length_um,2.11988e+06

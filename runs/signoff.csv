name,figure,value
narita_psw,bench_bist_cycles,20489
narita_psw,bench_cycles_per_block,221.5
narita_psw,bench_slice_cycles_per_block,888.7
narita_psw,cell_area_um2,1.0195e+06
narita_psw,core_area_um2,2.89959e+06
narita_psw,die_area_um2,9.64905e+06
narita_psw,excepted_endpoints,1572
narita_psw,exceptions,8
narita_psw,hold_slack_ns,0.05177
narita_psw,max_delays_ns,8.7
narita_psw,period_ns,8.7
narita_psw,power_mw,177.599
narita_psw,setup_slack_ns,0.260994
narita_psw,synth_cells,44168
narita_psw,timed_endpoints,66227
narita_psw,wire_length_um,6.17178e+06
psw_slice,bench_bist_cycles,20489
psw_slice,bench_cycles_per_block,221.5
psw_slice,bench_slice_cycles_per_block,888.7
psw_slice,cell_area_um2,554239
psw_slice,core_area_um2,1.60064e+06
psw_slice,die_area_um2,1.62322e+06
psw_slice,excepted_endpoints,0
psw_slice,exceptions,4
psw_slice,hold_slack_ns,0.052112
psw_slice,period_ns,8.7
psw_slice,power_mw,25.1161
psw_slice,setup_slack_ns,1.78615
psw_slice,synth_cells,22482
psw_slice,timed_endpoints,37436
psw_slice,wire_length_um,2.0278e+06

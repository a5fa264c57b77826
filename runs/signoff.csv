name,figure,value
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

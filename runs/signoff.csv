name,figure,value
hj_gather,bench_cycles,7032
hj_gather,bench_descending_throughput_pct,96.15
hj_gather,bench_four_match_rows_per_cycle,0.977
hj_gather,bench_interleaved_throughput_pct,86.89
hj_gather,bench_single_match_rows_per_cycle,0.998
hj_gather,bench_throughput_pct,97.16
hj_gather,cell_area_um2,8652.68
hj_gather,core_area_um2,253687
hj_gather,die_area_um2,253687
hj_gather,excepted_endpoints,520
hj_gather,exceptions,16
hj_gather,hold_slack_ns,0.004328
hj_gather,max_delays_ns,0.9
hj_gather,period_ns,0.9375
hj_gather,power_mw,555.321
hj_gather,setup_slack_ns,0.000535
hj_gather,synth_cells,35534
hj_gather,timed_endpoints,44396
hj_gather,wire_length_um,1.37967e+06
hj_slice,bench_cycles,7032
hj_slice,bench_descending_throughput_pct,96.15
hj_slice,bench_four_match_rows_per_cycle,0.977
hj_slice,bench_interleaved_throughput_pct,86.89
hj_slice,bench_single_match_rows_per_cycle,0.998
hj_slice,bench_throughput_pct,97.16
hj_slice,cell_area_um2,5298.01
hj_slice,core_area_um2,20583.7
hj_slice,die_area_um2,21883.5
hj_slice,excepted_endpoints,0
hj_slice,exceptions,2
hj_slice,hold_slack_ns,0.001873
hj_slice,period_ns,0.9375
hj_slice,power_mw,67.4241
hj_slice,setup_slack_ns,0.043333
hj_slice,synth_cells,25817
hj_slice,timed_endpoints,31900
hj_slice,wire_length_um,342907

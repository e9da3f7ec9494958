name,figure,value
moraine_mrg,bench_cycles,21299
moraine_mrg,bench_drain_words_per_kcycle,1000
moraine_mrg,bench_latency_max_cycles,17
moraine_mrg,bench_latency_overload_frames,0
moraine_mrg,bench_rx_lost_frames,0
moraine_mrg,cell_area_um2,15035.2
moraine_mrg,core_area_um2,47701.1
moraine_mrg,die_area_um2,49726
moraine_mrg,excepted_endpoints,200
moraine_mrg,exceptions,13
moraine_mrg,hold_slack_ns,0.006274
moraine_mrg,max_delays_ns,0.853333
moraine_mrg,period_ns,0.853333
moraine_mrg,power_mw,89.4836
moraine_mrg,setup_slack_ns,0.010371
moraine_mrg,synth_cells,85332
moraine_mrg,timed_endpoints,76052
moraine_mrg,wire_length_um,945227
moraine_mrg_eco,bench_cycles,18961
moraine_mrg_eco,bench_drain_words_per_kcycle,1000
moraine_mrg_eco,bench_latency_max_cycles,16
moraine_mrg_eco,bench_latency_overload_frames,0
moraine_mrg_eco,bench_rx_lost_frames,0
moraine_mrg_eco,cell_area_um2,14925.4
moraine_mrg_eco,core_area_um2,47701.1
moraine_mrg_eco,die_area_um2,49726
moraine_mrg_eco,excepted_endpoints,200
moraine_mrg_eco,exceptions,13
moraine_mrg_eco,hold_change_ps,0.452
moraine_mrg_eco,hold_slack_ns,0.00805
moraine_mrg_eco,max_delays_ns,0.9697
moraine_mrg_eco,period_ns,0.9697
moraine_mrg_eco,power_mw,86.1535
moraine_mrg_eco,setup_change_ps,0.212
moraine_mrg_eco,setup_slack_ns,0.017789
moraine_mrg_eco,synth_cells,84432
moraine_mrg_eco,timed_endpoints,75830
moraine_mrg_eco,wire_length_um,928034

name,figure,value
rme_core,bench_cycles,182241
rme_core,bench_dropped_samples,1
rme_core,bench_sample_rate_pct,97
rme_core,cell_area_um2,13174.8
rme_core,core_area_um2,47897.8
rme_core,die_area_um2,48381.5
rme_core,excepted_endpoints,8
rme_core,exceptions,6
rme_core,hold_slack_ns,0.008638
rme_core,period_ns,0.7407
rme_core,power_mw,133.895
rme_core,setup_slack_ns,0.001623
rme_core,synth_cells,52117
rme_core,timed_endpoints,59554
rme_core,wire_length_um,547156
rme_top,bench_cycles,182241
rme_top,bench_dropped_samples,1
rme_top,bench_sample_rate_pct,97
rme_top,cell_area_um2,6260.64
rme_top,core_area_um2,351454
rme_top,die_area_um2,352736
rme_top,excepted_endpoints,1464
rme_top,exceptions,16
rme_top,hold_slack_ns,0.007508
rme_top,max_delays_ns,0.74
rme_top,period_ns,0.7407
rme_top,power_mw,566.984
rme_top,setup_slack_ns,0.003172
rme_top,synth_cells,19026
rme_top,timed_endpoints,32324
rme_top,wire_length_um,447504

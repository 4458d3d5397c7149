name,figure,value
tile,bench_event_interval_cycles,394
tile,bench_heavy_end_ns,3007
tile,bench_heavy_start_ns,91
tile,bench_pathological_interval_cycles,475
tile,bench_pathological_latency_cycles,469
tile,bench_refit_one_tile_latency_cycles,420
tile,bench_survivor_latency_cycles,426
tile,cell_area_um2,8454.9
tile,core_area_um2,11374.2
tile,die_area_um2,11839.6
tile,excepted_endpoints,0
tile,exceptions,5
tile,hold_slack_ns,0.015368
tile,period_ns,0.7407
tile,power_mw,32.1203
tile,setup_slack_ns,0.028857
tile,synth_cells,50761
tile,timed_endpoints,66715
tile,wire_length_um,274680
top,bench_event_interval_cycles,394
top,bench_heavy_end_ns,3007
top,bench_heavy_start_ns,91
top,bench_pathological_interval_cycles,475
top,bench_pathological_latency_cycles,469
top,bench_refit_one_tile_latency_cycles,420
top,bench_survivor_latency_cycles,426
top,cell_area_um2,17161.9
top,core_area_um2,159752
top,die_area_um2,161006
top,excepted_endpoints,2817
top,exceptions,20
top,hold_slack_ns,0.007343
top,max_delays_ns,32.2221
top,period_ns,0.7407
top,power_mw,376.809
top,setup_slack_ns,0.023558
top,synth_cells,71042
top,timed_endpoints,265479
top,wire_length_um,1.49286e+06

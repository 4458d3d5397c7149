name,figure,value
tile,bench_event_interval_cycles,411
tile,bench_heavy_end_ns,3126
tile,bench_heavy_start_ns,91
tile,bench_pathological_interval_cycles,490
tile,bench_pathological_latency_cycles,470
tile,bench_refit_one_tile_latency_cycles,420
tile,bench_survivor_latency_cycles,411
tile,cell_area_um2,8393.5
tile,core_area_um2,11202.1
tile,die_area_um2,11664
tile,excepted_endpoints,0
tile,exceptions,6
tile,hold_slack_ns,0.012057
tile,period_ns,0.7407
tile,power_mw,31.7245
tile,setup_slack_ns,0.012093
tile,synth_cells,50761
tile,timed_endpoints,57249
tile,wire_length_um,265856

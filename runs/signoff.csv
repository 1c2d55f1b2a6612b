name,figure,value
ical_tile,bench_engines,3
ical_tile,bench_latency_cycles,12
ical_tile,bench_latency_spread_cycles,0
ical_tile,bench_update_cycles,2521
ical_tile,cell_area_um2,4047.5
ical_tile,core_area_um2,6430.44
ical_tile,die_area_um2,6781.52
ical_tile,excepted_endpoints,0
ical_tile,exceptions,2
ical_tile,hold_slack_ns,0.006078
ical_tile,period_ns,0.941
ical_tile,power_mw,10.6401
ical_tile,setup_slack_ns,0.032812
ical_tile,synth_cells,21299
ical_tile,timed_endpoints,28889
ical_tile,wire_length_um,120803
ical_tile_fast,bench_engines,3
ical_tile_fast,bench_latency_cycles,12
ical_tile_fast,bench_latency_spread_cycles,0
ical_tile_fast,bench_update_cycles,2521
ical_tile_fast,cell_area_um2,4150.5
ical_tile_fast,core_area_um2,6430.44
ical_tile_fast,die_area_um2,6781.52
ical_tile_fast,excepted_endpoints,0
ical_tile_fast,exceptions,2
ical_tile_fast,hold_slack_ns,0.011379
ical_tile_fast,period_ns,0.888
ical_tile_fast,power_mw,11.3997
ical_tile_fast,setup_slack_ns,0.021254
ical_tile_fast,synth_cells,21299
ical_tile_fast,timed_endpoints,28943
ical_tile_fast,wire_length_um,122532
ical_top,bench_engines,3
ical_top,bench_latency_cycles,12
ical_top,bench_latency_spread_cycles,0
ical_top,bench_update_cycles,2521
ical_top,cell_area_um2,5502.61
ical_top,core_area_um2,91096.1
ical_top,die_area_um2,92535.1
ical_top,excepted_endpoints,306
ical_top,exceptions,13
ical_top,hold_slack_ns,0.017769
ical_top,max_delays_ns,0.941
ical_top,period_ns,0.941
ical_top,power_mw,140.824
ical_top,setup_slack_ns,0.064461
ical_top,synth_cells,25230
ical_top,timed_endpoints,35744
ical_top,update_overhead_cycles,473
ical_top,wire_length_um,560795
ical_top-eco1,bench_engines,3
ical_top-eco1,bench_latency_cycles,12
ical_top-eco1,bench_latency_spread_cycles,0
ical_top-eco1,bench_update_cycles,2521
ical_top-eco1,cell_area_um2,5578.41
ical_top-eco1,core_area_um2,91096.1
ical_top-eco1,die_area_um2,92535.1
ical_top-eco1,excepted_endpoints,306
ical_top-eco1,exceptions,13
ical_top-eco1,hold_slack_ns,0.017909
ical_top-eco1,max_delays_ns,0.941
ical_top-eco1,period_ns,0.941
ical_top-eco1,power_mw,140.884
ical_top-eco1,setup_slack_ns,0.044395
ical_top-eco1,synth_cells,24930
ical_top-eco1,timed_endpoints,36039
ical_top-eco1,update_overhead_cycles,473
ical_top-eco1,wire_length_um,590112
ical_top_fast,bench_engines,3
ical_top_fast,bench_latency_cycles,12
ical_top_fast,bench_latency_spread_cycles,0
ical_top_fast,bench_update_cycles,2521
ical_top_fast,cell_area_um2,5701.96
ical_top_fast,core_area_um2,91096.1
ical_top_fast,die_area_um2,92535.1
ical_top_fast,excepted_endpoints,306
ical_top_fast,exceptions,13
ical_top_fast,hold_slack_ns,0.017692
ical_top_fast,max_delays_ns,0.888
ical_top_fast,period_ns,0.888
ical_top_fast,power_mw,150.261
ical_top_fast,setup_slack_ns,0.039172
ical_top_fast,synth_cells,25343
ical_top_fast,timed_endpoints,36135
ical_top_fast,update_overhead_cycles,473
ical_top_fast,wire_length_um,571853
ical_top_fast-eco2,bench_engines,3
ical_top_fast-eco2,bench_latency_cycles,12
ical_top_fast-eco2,bench_latency_spread_cycles,0
ical_top_fast-eco2,bench_update_cycles,2521
ical_top_fast-eco2,cell_area_um2,5701.96
ical_top_fast-eco2,core_area_um2,91096.1
ical_top_fast-eco2,die_area_um2,92535.1
ical_top_fast-eco2,excepted_endpoints,306
ical_top_fast-eco2,exceptions,13
ical_top_fast-eco2,hold_slack_ns,0.017692
ical_top_fast-eco2,max_delays_ns,0.888
ical_top_fast-eco2,period_ns,0.888
ical_top_fast-eco2,power_mw,150.261
ical_top_fast-eco2,setup_slack_ns,0.039172
ical_top_fast-eco2,synth_cells,24926
ical_top_fast-eco2,timed_endpoints,36139
ical_top_fast-eco2,update_overhead_cycles,473
ical_top_fast-eco2,wire_length_um,572222

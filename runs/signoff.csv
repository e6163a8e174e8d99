name,figure,value
tl1,bench_cycles,3378
tl1,bench_fill_cycles_per_line,8
tl1,bench_fill_cycles_per_line_cold,20
tl1,bench_fill_cycles_per_line_cold_settling,20.11
tl1,bench_fill_cycles_per_line_minified,8
tl1,bench_hit_latency_cycles,10
tl1,bench_hit_quads_per_kcycle,1000
tl1,bench_workload_fill_owed_pct,64.8
tl1,bench_workload_from_ns,388
tl1,bench_workload_quads_per_kcycle,902.3
tl1,bench_workload_to_ns,3048
tl1,cell_area_um2,17479.5
tl1,core_area_um2,50047.9
tl1,die_area_um2,52037.3
tl1,excepted_endpoints,23406
tl1,exceptions,21
tl1,hold_slack_ns,0.005561
tl1,max_delays_ns,11
tl1,period_ns,1
tl1,power_mw,74.4138
tl1,setup_slack_ns,0.064578
tl1,synth_cells,77512
tl1,timed_endpoints,175595
tl1,wire_length_um,968769

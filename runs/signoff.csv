name,figure,value
stlb,bench_collide_lookups_per_kcycle,1000
stlb,bench_hit_latency_cycles,4
stlb,bench_spread_lookups_per_kcycle,2000
stlb,bench_walks_in_flight_pct,100
stlb,cell_area_um2,8202.39
stlb,core_area_um2,35951.2
stlb,die_area_um2,37726
stlb,excepted_endpoints,204
stlb,exceptions,5
stlb,hold_slack_ns,0.006756
stlb,max_delays_ns,1
stlb,period_ns,1
stlb,power_mw,90.8235
stlb,setup_slack_ns,0.055347
stlb,synth_cells,43481
stlb,timed_endpoints,50365
stlb,wire_length_um,635650
stlb_eco,bench_collide_lookups_per_kcycle,1000
stlb_eco,bench_hit_latency_cycles,4
stlb_eco,bench_spread_lookups_per_kcycle,2000
stlb_eco,bench_walks_in_flight_pct,100
stlb_eco,cell_area_um2,8225.77
stlb_eco,core_area_um2,35951.2
stlb_eco,die_area_um2,37726
stlb_eco,excepted_endpoints,204
stlb_eco,exceptions,5
stlb_eco,hold_slack_ns,0.009375
stlb_eco,max_delays_ns,1
stlb_eco,period_ns,1
stlb_eco,power_mw,91.0162
stlb_eco,setup_slack_ns,0.015941
stlb_eco,synth_cells,43480
stlb_eco,timed_endpoints,50365
stlb_eco,wire_length_um,649732

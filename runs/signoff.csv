name,figure,value
stlb,bench_collide_lookups_per_kcycle,1000
stlb,bench_hit_latency_cycles,4
stlb,bench_spread_lookups_per_kcycle,2000
stlb,bench_walks_in_flight_pct,100
stlb,cell_area_um2,8408.26
stlb,core_area_um2,43848.2
stlb,die_area_um2,45785.4
stlb,excepted_endpoints,328
stlb,exceptions,5
stlb,hold_slack_ns,0.00629
stlb,max_delays_ns,1.111
stlb,period_ns,1.111
stlb,power_mw,122.405
stlb,setup_slack_ns,0.035899
stlb,synth_cells,43356
stlb,timed_endpoints,50342
stlb,wire_length_um,598552

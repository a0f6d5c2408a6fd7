name,figure,value
smap,bench_latency_cycles,10
smap,bench_mtones_per_s,249.2
smap,bench_traffic_end_ns,8545.5
smap,bench_traffic_start_ns,329.5
smap,cell_area_um2,7508.44
smap,core_area_um2,35006
smap,die_area_um2,38928.8
smap,excepted_endpoints,3788
smap,exceptions,20
smap,hold_slack_ns,0.009282
smap,latency_spread_cycles,0
smap,max_delays_ns,1
smap,period_ns,1
smap,power_mw,53.7853
smap,setup_slack_ns,0.007054
smap,synth_cells,49361
smap,timed_endpoints,30356
smap,wire_length_um,379758

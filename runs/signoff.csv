name,figure,value
zce,bench_drain_cycles_per_block,257
zce,bench_drain_latency_max,6
zce,bench_drain_latency_min,6
zce,cell_area_um2,19007.6
zce,core_area_um2,73441.2
zce,die_area_um2,78330.8
zce,drain_latency_spread,0
zce,excepted_endpoints,536
zce,exceptions,11
zce,hold_slack_ns,-0.826655
zce,max_delays_ns,12.8248
zce,multicycles,3
zce,period_ns,0.9416
zce,power_mw,169.151
zce,setup_slack_ns,-0.199923
zce,synth_cells,94532
zce,timed_endpoints,123959
zce,wire_length_um,1.54528e+06

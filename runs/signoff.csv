name,figure,value
zce,bench_drain_cycles_per_block,257
zce,bench_drain_latency_max,6
zce,bench_drain_latency_min,6
zce,cell_area_um2,17897.5
zce,core_area_um2,73441.2
zce,die_area_um2,78330.8
zce,drain_latency_spread,0
zce,excepted_endpoints,16
zce,exceptions,9
zce,hold_slack_ns,-0.750191
zce,max_delays_ns,12.8248
zce,period_ns,0.9416
zce,power_mw,168.891
zce,setup_slack_ns,-0.226219
zce,synth_cells,94393
zce,timed_endpoints,123954
zce,wire_length_um,1.54528e+06

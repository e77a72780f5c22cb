name,figure,value
zce,bench_drain_cycles_per_block,257
zce,bench_drain_latency_max,6
zce,bench_drain_latency_min,6
zce,cell_area_um2,17936.3
zce,core_area_um2,73441.2
zce,die_area_um2,78330.8
zce,drain_latency_spread,0
zce,excepted_endpoints,536
zce,exceptions,11
zce,hold_slack_ns,-0.012055
zce,max_delays_ns,12.8248
zce,multicycles,3
zce,period_ns,0.9416
zce,power_mw,168.36
zce,setup_slack_ns,-0.015447
zce,synth_cells,94548
zce,timed_endpoints,123914
zce,wire_length_um,1.71319e+06

name,figure,value
dmd_engine,bench_commit_latency,1
dmd_engine,bench_cycles_per_event,127.7
dmd_engine,bench_pairs_per_event,83.45
dmd_engine,cell_area_um2,18555.5
dmd_engine,core_area_um2,48184.6
dmd_engine,die_area_um2,50099.9
dmd_engine,excepted_endpoints,212
dmd_engine,exceptions,15
dmd_engine,hold_slack_ns,0.007182
dmd_engine,max_delays_ns,11.111
dmd_engine,period_ns,1.111
dmd_engine,power_mw,97.4714
dmd_engine,setup_slack_ns,0.017238
dmd_engine,synth_cells,131786
dmd_engine,timed_endpoints,99202
dmd_engine,wire_length_um,1.00932e+06

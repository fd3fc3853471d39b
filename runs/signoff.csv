name,figure,value
dmd_engine,bench_commit_latency,1
dmd_engine,bench_commit_span,37
dmd_engine,bench_cycles_per_event,126.05
dmd_engine,bench_decision_wait,165
dmd_engine,bench_pairs_per_event,83.45
dmd_engine,cell_area_um2,18862.3
dmd_engine,core_area_um2,48184.6
dmd_engine,die_area_um2,50099.9
dmd_engine,excepted_endpoints,212
dmd_engine,exceptions,15
dmd_engine,hold_slack_ns,-0.012034
dmd_engine,max_delays_ns,11.111
dmd_engine,period_ns,1.111
dmd_engine,power_mw,98.2966
dmd_engine,setup_slack_ns,0.014025
dmd_engine,synth_cells,135157
dmd_engine,timed_endpoints,101950
dmd_engine,wire_length_um,1.0228e+06

name,figure,value
mcl_engine,bench_cycles,24783
mcl_engine,bench_rate_pct,100
mcl_engine,cell_area_um2,10359.5
mcl_engine,core_area_um2,29492.3
mcl_engine,die_area_um2,30254.5
mcl_engine,excepted_endpoints,10512
mcl_engine,exceptions,14
mcl_engine,hold_slack_ns,0.007963
mcl_engine,max_delays_ns,0.941
mcl_engine,period_ns,0.941
mcl_engine,power_mw,218.719
mcl_engine,setup_slack_ns,0.005828
mcl_engine,synth_cells,67556
mcl_engine,timed_endpoints,48960
mcl_engine,wire_length_um,683862
mcl_engine_eco,bench_cycles,24783
mcl_engine_eco,bench_rate_pct,100
mcl_engine_eco,cell_area_um2,10217.3
mcl_engine_eco,core_area_um2,29492.3
mcl_engine_eco,die_area_um2,30254.5
mcl_engine_eco,excepted_endpoints,10512
mcl_engine_eco,exceptions,14
mcl_engine_eco,hold_slack_ns,0.001999
mcl_engine_eco,max_delays_ns,0.941
mcl_engine_eco,period_ns,0.941
mcl_engine_eco,power_mw,218.43
mcl_engine_eco,setup_slack_ns,0.005141
mcl_engine_eco,synth_cells,67556
mcl_engine_eco,timed_endpoints,48774
mcl_engine_eco,wire_length_um,678797

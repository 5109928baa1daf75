name,figure,value
mcl_engine,bench_cycles,24783
mcl_engine,bench_rate_pct,100
mcl_engine,cell_area_um2,10159.2
mcl_engine,core_area_um2,29492.3
mcl_engine,die_area_um2,30254.5
mcl_engine,excepted_endpoints,10412
mcl_engine,exceptions,14
mcl_engine,hold_slack_ns,0.001486
mcl_engine,max_delays_ns,0.941
mcl_engine,period_ns,0.941
mcl_engine,power_mw,218.337
mcl_engine,setup_slack_ns,0.00064
mcl_engine,synth_cells,66710
mcl_engine,timed_endpoints,48574
mcl_engine,wire_length_um,666491

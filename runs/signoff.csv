name,figure,value
pc_engine,bench_block_latency_cycles,2057
pc_engine,cell_area_um2,530694
pc_engine,core_area_um2,1.1734e+06
pc_engine,die_area_um2,1.20267e+06
pc_engine,excepted_endpoints,0
pc_engine,exceptions,4
pc_engine,hold_slack_ns,0.046261
pc_engine,period_ns,8
pc_engine,power_mw,31.7073
pc_engine,setup_slack_ns,0.679433
pc_engine,synth_cells,27360
pc_engine,timed_endpoints,17760
pc_engine,wire_length_um,1.17216e+06

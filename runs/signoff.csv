name,figure,value
pc_engine,bench_block_latency_cycles,2057
pc_engine,cell_area_um2,529977
pc_engine,core_area_um2,1.1734e+06
pc_engine,die_area_um2,1.20267e+06
pc_engine,excepted_endpoints,0
pc_engine,exceptions,4
pc_engine,hold_slack_ns,0.055868
pc_engine,period_ns,8
pc_engine,power_mw,31.337
pc_engine,setup_slack_ns,0.696192
pc_engine,synth_cells,27284
pc_engine,timed_endpoints,17760
pc_engine,wire_length_um,1.1001e+06

name,figure,value
pc_engine,bench_block_latency_cycles,2057
pc_engine,bench_mbist_cycles,10248
pc_engine,bench_mbist_end_ns,82212
pc_engine,bench_mbist_start_ns,228
pc_engine,cell_area_um2,578433
pc_engine,core_area_um2,1.17896e+06
pc_engine,die_area_um2,1.20826e+06
pc_engine,excepted_endpoints,0
pc_engine,exceptions,6
pc_engine,hold_slack_ns,0.005915
pc_engine,period_ns,8
pc_engine,power_mw,31.6445
pc_engine,setup_slack_ns,0.429246
pc_engine,synth_cells,27936
pc_engine,timed_endpoints,28116
pc_engine,wire_length_um,1.26367e+06
pc_engine_eco,bench_block_latency_cycles,2057
pc_engine_eco,bench_mbist_cycles,10248
pc_engine_eco,bench_mbist_end_ns,82212
pc_engine_eco,bench_mbist_start_ns,228
pc_engine_eco,cell_area_um2,578433
pc_engine_eco,core_area_um2,1.17896e+06
pc_engine_eco,die_area_um2,1.20826e+06
pc_engine_eco,excepted_endpoints,0
pc_engine_eco,exceptions,6
pc_engine_eco,hold_slack_ns,0.005915
pc_engine_eco,period_ns,8
pc_engine_eco,power_mw,31.6447
pc_engine_eco,setup_slack_ns,0.429246
pc_engine_eco,synth_cells,27936
pc_engine_eco,timed_endpoints,28116
pc_engine_eco,wire_length_um,1.26368e+06
pc_engine_mbist,bench_block_latency_cycles,2057
pc_engine_mbist,bench_mbist_cycles,10248
pc_engine_mbist,bench_mbist_end_ns,82212
pc_engine_mbist,bench_mbist_start_ns,228
pc_engine_mbist,cell_area_um2,578433
pc_engine_mbist,core_area_um2,1.17896e+06
pc_engine_mbist,die_area_um2,1.20826e+06
pc_engine_mbist,excepted_endpoints,0
pc_engine_mbist,exceptions,6
pc_engine_mbist,hold_slack_ns,0.005915
pc_engine_mbist,period_ns,8
pc_engine_mbist,power_mw,18.1448
pc_engine_mbist,setup_slack_ns,0.429246
pc_engine_mbist,synth_cells,27936
pc_engine_mbist,timed_endpoints,28116
pc_engine_mbist,wire_length_um,1.26367e+06
rosebud_das,bench_bins_per_kcycle,500.04
rosebud_das,bench_mbist_cycles,10252
rosebud_das,bench_mbist_end_ns,713636
rosebud_das,bench_mbist_start_ns,631620
rosebud_das,bench_sample_to_bin_cycles,2046
rosebud_das,cell_area_um2,470752
rosebud_das,core_area_um2,1.44018e+06
rosebud_das,die_area_um2,6.99751e+06
rosebud_das,excepted_endpoints,32
rosebud_das,exceptions,8
rosebud_das,hold_slack_ns,0.105089
rosebud_das,max_delays_ns,4
rosebud_das,period_ns,8
rosebud_das,power_mw,164.858
rosebud_das,setup_slack_ns,0.361466
rosebud_das,synth_cells,18531
rosebud_das,timed_endpoints,24290
rosebud_das,wire_length_um,2.48176e+06
rosebud_das_eco,bench_bins_per_kcycle,500.04
rosebud_das_eco,bench_mbist_cycles,10252
rosebud_das_eco,bench_mbist_end_ns,713636
rosebud_das_eco,bench_mbist_start_ns,631620
rosebud_das_eco,bench_sample_to_bin_cycles,2046
rosebud_das_eco,cell_area_um2,470752
rosebud_das_eco,core_area_um2,1.44018e+06
rosebud_das_eco,die_area_um2,6.99751e+06
rosebud_das_eco,excepted_endpoints,32
rosebud_das_eco,exceptions,8
rosebud_das_eco,hold_slack_ns,0.105089
rosebud_das_eco,max_delays_ns,4
rosebud_das_eco,period_ns,8
rosebud_das_eco,power_mw,164.858
rosebud_das_eco,setup_slack_ns,0.361465
rosebud_das_eco,synth_cells,18531
rosebud_das_eco,timed_endpoints,24290
rosebud_das_eco,wire_length_um,2.48177e+06
rosebud_das_mbist,bench_bins_per_kcycle,500.04
rosebud_das_mbist,bench_mbist_cycles,10252
rosebud_das_mbist,bench_mbist_end_ns,713636
rosebud_das_mbist,bench_mbist_start_ns,631620
rosebud_das_mbist,bench_sample_to_bin_cycles,2046
rosebud_das_mbist,cell_area_um2,470752
rosebud_das_mbist,core_area_um2,1.44018e+06
rosebud_das_mbist,die_area_um2,6.99751e+06
rosebud_das_mbist,excepted_endpoints,32
rosebud_das_mbist,exceptions,8
rosebud_das_mbist,hold_slack_ns,0.105089
rosebud_das_mbist,max_delays_ns,4
rosebud_das_mbist,period_ns,8
rosebud_das_mbist,power_mw,128.099
rosebud_das_mbist,setup_slack_ns,0.361466
rosebud_das_mbist,synth_cells,18531
rosebud_das_mbist,timed_endpoints,24290
rosebud_das_mbist,wire_length_um,2.48176e+06

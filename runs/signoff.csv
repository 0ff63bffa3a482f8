name,figure,value
pc_engine,bench_block_latency_cycles,2057
pc_engine,bench_mbist_cycles,10248
pc_engine,bench_mbist_end_ns,82212
pc_engine,bench_mbist_start_ns,228
pc_engine,cell_area_um2,585694
pc_engine,core_area_um2,1.17896e+06
pc_engine,die_area_um2,1.20826e+06
pc_engine,excepted_endpoints,0
pc_engine,exceptions,6
pc_engine,hold_slack_ns,0.119079
pc_engine,period_ns,8
pc_engine,power_mw,32.0495
pc_engine,setup_slack_ns,0.77809
pc_engine,synth_cells,28161
pc_engine,timed_endpoints,27448
pc_engine,wire_length_um,1.31259e+06
pc_engine_133,bench_block_latency_cycles,2057
pc_engine_133,bench_mbist_cycles,10248
pc_engine_133,bench_mbist_end_ns,77074
pc_engine_133,bench_mbist_start_ns,214
pc_engine_133,cell_area_um2,585694
pc_engine_133,core_area_um2,1.17896e+06
pc_engine_133,die_area_um2,1.20826e+06
pc_engine_133,excepted_endpoints,0
pc_engine_133,exceptions,6
pc_engine_133,hold_slack_ns,0.119079
pc_engine_133,period_ns,7.5
pc_engine_133,power_mw,34.1856
pc_engine_133,setup_slack_ns,0.27809
pc_engine_133,synth_cells,28161
pc_engine_133,timed_endpoints,27448
pc_engine_133,wire_length_um,1.31259e+06
pc_engine_133_eco,bench_block_latency_cycles,2057
pc_engine_133_eco,bench_mbist_cycles,10248
pc_engine_133_eco,bench_mbist_end_ns,77074
pc_engine_133_eco,bench_mbist_start_ns,214
pc_engine_133_eco,cell_area_um2,585694
pc_engine_133_eco,core_area_um2,1.17896e+06
pc_engine_133_eco,die_area_um2,1.20826e+06
pc_engine_133_eco,excepted_endpoints,0
pc_engine_133_eco,exceptions,6
pc_engine_133_eco,hold_slack_ns,0.119079
pc_engine_133_eco,period_ns,7.5
pc_engine_133_eco,power_mw,34.1858
pc_engine_133_eco,setup_slack_ns,0.27809
pc_engine_133_eco,synth_cells,28161
pc_engine_133_eco,timed_endpoints,27448
pc_engine_133_eco,wire_length_um,1.31263e+06
pc_engine_133_mbist,bench_block_latency_cycles,2057
pc_engine_133_mbist,bench_mbist_cycles,10248
pc_engine_133_mbist,bench_mbist_end_ns,77074
pc_engine_133_mbist,bench_mbist_start_ns,214
pc_engine_133_mbist,cell_area_um2,585694
pc_engine_133_mbist,core_area_um2,1.17896e+06
pc_engine_133_mbist,die_area_um2,1.20826e+06
pc_engine_133_mbist,excepted_endpoints,0
pc_engine_133_mbist,exceptions,6
pc_engine_133_mbist,hold_slack_ns,0.119079
pc_engine_133_mbist,period_ns,7.5
pc_engine_133_mbist,power_mw,19.4357
pc_engine_133_mbist,setup_slack_ns,0.27809
pc_engine_133_mbist,synth_cells,28161
pc_engine_133_mbist,timed_endpoints,27448
pc_engine_133_mbist,wire_length_um,1.31259e+06
pc_engine_eco,bench_block_latency_cycles,2057
pc_engine_eco,bench_mbist_cycles,10248
pc_engine_eco,bench_mbist_end_ns,82212
pc_engine_eco,bench_mbist_start_ns,228
pc_engine_eco,cell_area_um2,585694
pc_engine_eco,core_area_um2,1.17896e+06
pc_engine_eco,die_area_um2,1.20826e+06
pc_engine_eco,excepted_endpoints,0
pc_engine_eco,exceptions,6
pc_engine_eco,hold_slack_ns,0.119079
pc_engine_eco,period_ns,8
pc_engine_eco,power_mw,32.0497
pc_engine_eco,setup_slack_ns,0.77809
pc_engine_eco,synth_cells,28161
pc_engine_eco,timed_endpoints,27448
pc_engine_eco,wire_length_um,1.31263e+06
pc_engine_mbist,bench_block_latency_cycles,2057
pc_engine_mbist,bench_mbist_cycles,10248
pc_engine_mbist,bench_mbist_end_ns,82212
pc_engine_mbist,bench_mbist_start_ns,228
pc_engine_mbist,cell_area_um2,585694
pc_engine_mbist,core_area_um2,1.17896e+06
pc_engine_mbist,die_area_um2,1.20826e+06
pc_engine_mbist,excepted_endpoints,0
pc_engine_mbist,exceptions,6
pc_engine_mbist,hold_slack_ns,0.119079
pc_engine_mbist,period_ns,8
pc_engine_mbist,power_mw,18.2214
pc_engine_mbist,setup_slack_ns,0.77809
pc_engine_mbist,synth_cells,28161
pc_engine_mbist,timed_endpoints,27448
pc_engine_mbist,wire_length_um,1.31259e+06
rosebud_das,bench_bins_per_kcycle,500.04
rosebud_das,bench_mbist_cycles,10252
rosebud_das,bench_mbist_end_ns,713636
rosebud_das,bench_mbist_start_ns,631620
rosebud_das,bench_sample_to_bin_cycles,2046
rosebud_das,cell_area_um2,475057
rosebud_das,core_area_um2,1.44018e+06
rosebud_das,die_area_um2,6.99751e+06
rosebud_das,excepted_endpoints,32
rosebud_das,exceptions,8
rosebud_das,hold_slack_ns,0.106774
rosebud_das,max_delays_ns,4
rosebud_das,period_ns,8
rosebud_das,power_mw,167.13
rosebud_das,setup_slack_ns,0.617045
rosebud_das,synth_cells,18737
rosebud_das,timed_endpoints,22430
rosebud_das,wire_length_um,2.53834e+06
rosebud_das_133,bench_bins_per_kcycle,500.04
rosebud_das_133,bench_mbist_cycles,10252
rosebud_das_133,bench_mbist_end_ns,669034
rosebud_das_133,bench_mbist_start_ns,592144
rosebud_das_133,bench_sample_to_bin_cycles,2046
rosebud_das_133,cell_area_um2,475057
rosebud_das_133,core_area_um2,1.44018e+06
rosebud_das_133,die_area_um2,6.99751e+06
rosebud_das_133,excepted_endpoints,32
rosebud_das_133,exceptions,8
rosebud_das_133,hold_slack_ns,0.106774
rosebud_das_133,max_delays_ns,3.75
rosebud_das_133,period_ns,7.5
rosebud_das_133,power_mw,178.269
rosebud_das_133,setup_slack_ns,0.117045
rosebud_das_133,synth_cells,18737
rosebud_das_133,timed_endpoints,22430
rosebud_das_133,wire_length_um,2.53834e+06
rosebud_das_133_eco,bench_bins_per_kcycle,500.04
rosebud_das_133_eco,bench_mbist_cycles,10252
rosebud_das_133_eco,bench_mbist_end_ns,669034
rosebud_das_133_eco,bench_mbist_start_ns,592144
rosebud_das_133_eco,bench_sample_to_bin_cycles,2046
rosebud_das_133_eco,cell_area_um2,482380
rosebud_das_133_eco,core_area_um2,1.44018e+06
rosebud_das_133_eco,die_area_um2,6.99751e+06
rosebud_das_133_eco,excepted_endpoints,32
rosebud_das_133_eco,exceptions,8
rosebud_das_133_eco,hold_slack_ns,0.088434
rosebud_das_133_eco,max_delays_ns,3.75
rosebud_das_133_eco,period_ns,7.5
rosebud_das_133_eco,power_mw,176.499
rosebud_das_133_eco,setup_slack_ns,0.099727
rosebud_das_133_eco,synth_cells,18531
rosebud_das_133_eco,timed_endpoints,24290
rosebud_das_133_eco,wire_length_um,2.56399e+06
rosebud_das_133_mbist,bench_bins_per_kcycle,500.04
rosebud_das_133_mbist,bench_mbist_cycles,10252
rosebud_das_133_mbist,bench_mbist_end_ns,669034
rosebud_das_133_mbist,bench_mbist_start_ns,592144
rosebud_das_133_mbist,bench_sample_to_bin_cycles,2046
rosebud_das_133_mbist,cell_area_um2,475057
rosebud_das_133_mbist,core_area_um2,1.44018e+06
rosebud_das_133_mbist,die_area_um2,6.99751e+06
rosebud_das_133_mbist,excepted_endpoints,32
rosebud_das_133_mbist,exceptions,8
rosebud_das_133_mbist,hold_slack_ns,0.106774
rosebud_das_133_mbist,max_delays_ns,3.75
rosebud_das_133_mbist,period_ns,7.5
rosebud_das_133_mbist,power_mw,137.662
rosebud_das_133_mbist,setup_slack_ns,0.117045
rosebud_das_133_mbist,synth_cells,18737
rosebud_das_133_mbist,timed_endpoints,22430
rosebud_das_133_mbist,wire_length_um,2.53834e+06
rosebud_das_eco,bench_bins_per_kcycle,500.04
rosebud_das_eco,bench_mbist_cycles,10252
rosebud_das_eco,bench_mbist_end_ns,713636
rosebud_das_eco,bench_mbist_start_ns,631620
rosebud_das_eco,bench_sample_to_bin_cycles,2046
rosebud_das_eco,cell_area_um2,482380
rosebud_das_eco,core_area_um2,1.44018e+06
rosebud_das_eco,die_area_um2,6.99751e+06
rosebud_das_eco,excepted_endpoints,32
rosebud_das_eco,exceptions,8
rosebud_das_eco,hold_slack_ns,0.088434
rosebud_das_eco,max_delays_ns,4
rosebud_das_eco,period_ns,8
rosebud_das_eco,power_mw,165.471
rosebud_das_eco,setup_slack_ns,0.599727
rosebud_das_eco,synth_cells,18531
rosebud_das_eco,timed_endpoints,24290
rosebud_das_eco,wire_length_um,2.56399e+06
rosebud_das_mbist,bench_bins_per_kcycle,500.04
rosebud_das_mbist,bench_mbist_cycles,10252
rosebud_das_mbist,bench_mbist_end_ns,713636
rosebud_das_mbist,bench_mbist_start_ns,631620
rosebud_das_mbist,bench_sample_to_bin_cycles,2046
rosebud_das_mbist,cell_area_um2,475057
rosebud_das_mbist,core_area_um2,1.44018e+06
rosebud_das_mbist,die_area_um2,6.99751e+06
rosebud_das_mbist,excepted_endpoints,32
rosebud_das_mbist,exceptions,8
rosebud_das_mbist,hold_slack_ns,0.106774
rosebud_das_mbist,max_delays_ns,4
rosebud_das_mbist,period_ns,8
rosebud_das_mbist,power_mw,129.061
rosebud_das_mbist,setup_slack_ns,0.617045
rosebud_das_mbist,synth_cells,18737
rosebud_das_mbist,timed_endpoints,22430
rosebud_das_mbist,wire_length_um,2.53834e+06

name,figure,value
pc_engine,bench_block_latency_cycles,2057
pc_engine,cell_area_um2,573222
pc_engine,core_area_um2,1.1734e+06
pc_engine,die_area_um2,1.20267e+06
pc_engine,excepted_endpoints,0
pc_engine,exceptions,6
pc_engine,hold_slack_ns,0.057823
pc_engine,period_ns,8
pc_engine,power_mw,31.555
pc_engine,setup_slack_ns,0.677783
pc_engine,synth_cells,27708
pc_engine,timed_endpoints,27219
pc_engine,wire_length_um,1.26102e+06
pc_engine_eco,bench_block_latency_cycles,2057
pc_engine_eco,cell_area_um2,573222
pc_engine_eco,core_area_um2,1.1734e+06
pc_engine_eco,die_area_um2,1.20267e+06
pc_engine_eco,excepted_endpoints,0
pc_engine_eco,exceptions,6
pc_engine_eco,hold_slack_ns,0.057823
pc_engine_eco,period_ns,8
pc_engine_eco,power_mw,31.5551
pc_engine_eco,setup_slack_ns,0.677783
pc_engine_eco,synth_cells,27708
pc_engine_eco,timed_endpoints,27219
pc_engine_eco,wire_length_um,1.26105e+06
rosebud_das,bench_bins_per_kcycle,500.04
rosebud_das,bench_sample_to_bin_cycles,2046
rosebud_das,cell_area_um2,462661
rosebud_das,core_area_um2,1.4175e+06
rosebud_das,die_area_um2,6.95236e+06
rosebud_das,excepted_endpoints,32
rosebud_das,exceptions,8
rosebud_das,hold_slack_ns,0.097178
rosebud_das,max_delays_ns,4
rosebud_das,period_ns,8
rosebud_das,power_mw,164.47
rosebud_das,setup_slack_ns,0.541042
rosebud_das,synth_cells,17984
rosebud_das,timed_endpoints,22540
rosebud_das,wire_length_um,2.337e+06
rosebud_das_eco,bench_bins_per_kcycle,500.04
rosebud_das_eco,bench_sample_to_bin_cycles,2046
rosebud_das_eco,cell_area_um2,462661
rosebud_das_eco,core_area_um2,1.4175e+06
rosebud_das_eco,die_area_um2,6.95236e+06
rosebud_das_eco,excepted_endpoints,32
rosebud_das_eco,exceptions,8
rosebud_das_eco,hold_slack_ns,0.097178
rosebud_das_eco,max_delays_ns,4
rosebud_das_eco,period_ns,8
rosebud_das_eco,power_mw,164.47
rosebud_das_eco,setup_slack_ns,0.54104
rosebud_das_eco,synth_cells,17984
rosebud_das_eco,timed_endpoints,22540
rosebud_das_eco,wire_length_um,2.33701e+06

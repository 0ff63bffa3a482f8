# ---------------------------------------------------------------------------
# cts.tcl
# Engine clock tree and timing repair
# ---------------------------------------------------------------------------

source flow/pc_engine/setup.tcl
load_stage place

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Clusters of eight leaves at most, the kit's fanout limit on every net.
set cts_options {
    -root_buf sg13g2_buf_16
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    -sink_clustering_enable
    -sink_clustering_size 8
    -sink_clustering_max_diameter 60
}
run_hook pc_engine_cts
clock_tree_synthesis {*}$cts_options

# The port budgets now count from the tree's mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts tree

# ---------------------------------------------------------------------------
# Antenna diodes
# ---------------------------------------------------------------------------

# After the tree, so that the clock's root buffer gets one as well
set diodes [protect_inputs $diode]
set_dont_touch [get_cells [lmap cell $diodes {$cell getName}]]
puts "antenna diodes at the inputs: [llength $diodes]"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Hold carries 0.1 ns of margin, which the memories' inputs need at the fast
# corner. Setup carries 0.22 ns: the sign-off's maximum RC read the engine
# 84 ps slower than the flow's extraction in release 1.5 (0.429 against
# 0.513 ns), and the flat timing read its paths about 0.1 ns slower again
# than the engine's own sign-off (run 19's baseline at 7.5 ns: -0.176
# against -0.071 ns at the stage 9 delay memory's data input).
repair_design
repair_timing -setup -setup_margin 0.22
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# The spare flops are fixed once the tree and hold repair are done with them.
fix_spares 1

estimate_parasitics -placement
report_stage cts
puts [format "insertion delay of clk_core: %.3f ns slow, %.3f ns fast" \
    [mean_clock_arrival clk_core slow] [mean_clock_arrival clk_core fast]]
save_stage cts

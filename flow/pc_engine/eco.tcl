# ---------------------------------------------------------------------------
# eco.tcl
# Engine repair on global routes, then detailed routing
# ---------------------------------------------------------------------------

source flow/pc_engine/setup.tcl
load_stage route 1

set_global_routing_layer_adjustment $signal_min-$signal_max 0.3
set_routing_layers -signal $signal_min-$signal_max -clock Metal3-$signal_max

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# One round: time on the routes, repair, legalize, and route again only the
# nets that the repair touched.
global_route -start_incremental
estimate_parasitics -global_routing
report_stage eco before

repair_design
repair_timing -setup -setup_margin 0.22
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
# The router writes its report only where edges overflow, so an old one
# would outlive a clean route.
file delete -force [stage_path eco congestion.rpt]
global_route -end_incremental -congestion_report_file [stage_path eco congestion.rpt]

estimate_parasitics -global_routing
report_stage eco global

# ---------------------------------------------------------------------------
# Detailed routing and antennas
# ---------------------------------------------------------------------------

detailed_route -output_drc [stage_path eco drc.rpt] \
    -bottom_routing_layer $signal_min -top_routing_layer $signal_max -verbose 1

# The router cures the antennas it finds. What remains gets diodes and
# another route, up to three times.
set round 0
while {[check_antennas -report_file [stage_path eco antenna.rpt]] && $round < 3} {
    repair_antennas $diode -ratio_margin 10
    detailed_route -output_drc [stage_path eco drc.rpt] \
        -bottom_routing_layer $signal_min -top_routing_layer $signal_max -verbose 1
    incr round
}

# ---------------------------------------------------------------------------
# Repair on the extracted routes
# ---------------------------------------------------------------------------

# In release 1.5 the flow's extraction read 21 ps of hold after the repair
# above had left 0.1 ns on the global routes, and the sign-off's minimum RC
# 6 ps (the stage 8 delay memory's data input). One round on the extracted
# routes, as at the top, keeps 80 ps of hold and 0.2 ns of setup (as the
# CTS stage) and routes the touched nets again. Each corner reads the
# sign-off's extraction of the routed layout at its own RC.
write_def [stage_path eco routed.def]
read_corner_parasitics [stage_path eco routed.def] [stage_path eco routed.spef]
report_stage eco routed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.08
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc [stage_path eco drc.rpt] \
    -bottom_routing_layer $signal_min -top_routing_layer $signal_max -verbose 1
set round 0
while {[check_antennas -report_file [stage_path eco antenna.rpt]] && $round < 3} {
    repair_antennas $diode -ratio_margin 10
    detailed_route -output_drc [stage_path eco drc.rpt] \
        -bottom_routing_layer $signal_min -top_routing_layer $signal_max -verbose 1
    incr round
}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Plain fill only, since the kit's decap cells break M1.b.
filler_placement $fillers
global_connect
check_placement

run_hook pc_engine_eco
report_stage eco
save_stage eco

# ---------------------------------------------------------------------------
# Extraction and hand-off
# ---------------------------------------------------------------------------

# The hand-off parasitics: the sign-off's extraction of the saved DEF, at
# each corner
read_corner_parasitics [stage_path eco def] $build/final.spef
corner_spef $build/final.spef typical $build/final_typical.spef
report_stage eco extracted
write_checks eco
puts [format "insertion delay of clk_core: %.3f ns slow, %.3f ns fast" \
    [mean_clock_arrival clk_core slow] [mean_clock_arrival clk_core fast]]

write_verilog $build/final.v
write_sdc $build/final.sdc
file copy -force [stage_path eco def] $build/final.def

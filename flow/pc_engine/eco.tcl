# ---------------------------------------------------------------------------
# eco.tcl
# Engine repair on global-route parasitics
# ---------------------------------------------------------------------------

source flow/pc_engine/setup.tcl
load_stage route 1

set_global_routing_layer_adjustment $signal_min-$signal_max 0.3
set_routing_layers -signal $signal_min-$signal_max -clock Metal3-$signal_max

# One round: time on the routes, repair, legalize, and route again only the
# nets that the repair touched.
global_route -start_incremental
estimate_parasitics -global_routing
report_stage eco before

repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file [stage_path eco congestion.rpt]

estimate_parasitics -global_routing
report_stage eco
save_stage eco

# ---------------------------------------------------------------------------
# eco.tcl
# Top repair on global routes, then detailed routing
# ---------------------------------------------------------------------------

source flow/rosebud_das/setup.tcl
load_stage route 1

foreach {layer share} {
    Metal2    0.65
    Metal3    0.50
    Metal4    0.15
    Metal5    0.15
    TopMetal1 0.15
} {
    set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $signal_min-$signal_max -clock Metal3-$signal_max

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# One round: time on the routes, repair, legalize, and route again only the
# nets that the repair touched.
global_route -start_incremental
estimate_parasitics -global_routing
report_stage eco_before

repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file [stage_path eco congestion.rpt]

estimate_parasitics -global_routing
report_stage eco_global

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

filler_placement $fillers
check_placement

detailed_route -output_drc [stage_path eco drc.rpt] \
    -bottom_routing_layer $signal_min -top_routing_layer $signal_max -verbose 1
check_antennas -report_file [stage_path eco antenna.rpt]

run_hook rosebud_das_eco
report_stage eco
save_stage eco

# Extraction drops the router's patches, so it follows the saved database.
extract_parasitics -ext_model_file $rcx_rules
report_stage eco_extracted
foreach clock {clk_core clk_cfg} {
    puts [format "%s: mean arrival %.3f ns" $clock [mean_clock_arrival $clock slow]]
}

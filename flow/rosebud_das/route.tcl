# ---------------------------------------------------------------------------
# route.tcl
# Top global routing
# ---------------------------------------------------------------------------

source flow/rosebud_das/setup.tcl
load_stage cts 1

# Crowding on Metal2 slows the detailed router most, so it keeps the largest
# share free.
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

global_route -congestion_iterations 100 \
    -congestion_report_file [stage_path route congestion.rpt] -verbose

estimate_parasitics -global_routing
report_stage route
save_stage route

# ---------------------------------------------------------------------------
# place.tcl
# Band placement, scan chains and placed timing
# ---------------------------------------------------------------------------

source flow/rosebud_das/setup.tcl
source scripts/scan_stitch.tcl
load_stage pdn

# Above the band's starting utilization of about 74%
set density 0.80

# ---------------------------------------------------------------------------
# First placement
# ---------------------------------------------------------------------------

global_placement -density $density -routability_driven

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Five chains on clk_core and one on clk_cfg, stitched by location. No chain
# ends on the first flop of a synchronizer.
set first_stages {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_reset_*stage1*} [$inst getName]] || [string match {u_sync_*stage1*} [$inst getName]]} {
        lappend first_stages [$inst getName]
    }
}
set lengths [scan_stitch {clk_core {24 28} clk_cfg {29 29}} 40.0 $first_stages]
puts "scan chains: $lengths"

global_placement -density $density -routability_driven -timing_driven -incremental

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

run_hook rosebud_das_place
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_stage place
save_stage place

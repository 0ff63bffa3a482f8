# ---------------------------------------------------------------------------
# place.tcl
# Engine placement, scan chains and placed timing
# ---------------------------------------------------------------------------

source flow/pc_engine/setup.tcl
source scripts/scan_stitch.tcl
load_stage pdn

set density 0.70

# ---------------------------------------------------------------------------
# First placement
# ---------------------------------------------------------------------------

global_placement -density $density -routability_driven

# ---------------------------------------------------------------------------
# Spare flops
# ---------------------------------------------------------------------------

# Groups every 130 um, with one more wherever a row lies farther than that
# from a site, so that with the group's own spread every cell stays within
# 150 um of each spare kind. The flops join the chains and the clock tree
# like any other, and are held at their sites while the rest is placed
# again.
set sites [spare_sites 130.0 130.0]
set spare_flops [add_spare_flops $sites scan_en]
puts "spare groups: [llength $sites], spare flops: [llength $spare_flops]"
foreach flop $spare_flops {
    $flop setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Capture registers and scan chains
# ---------------------------------------------------------------------------

# The memories' capture registers at their pins, held there while the rest
# is placed again
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories $inst
    }
}
set captures [place_capture_registers $memories $halo]
puts "capture registers at the memories' pins: [llength $captures]"
foreach flop $captures {
    $flop setPlacementStatus FIRM
}

# Six chains on clk_core, stitched by location, then all placed again around
# the new nets
set lengths [scan_stitch {clk_core {0 5}}]
puts "scan chains: $lengths"

global_placement -density $density -routability_driven -timing_driven -incremental

foreach flop [concat $captures $spare_flops] {
    $flop setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# One tie per value and eight pins of each macro, in place of one a pin
set shared [share_macro_ties sg13g2_tiehi L_HI sg13g2_tielo L_LO 8]
puts "macro ties: [lindex $shared 0] removed, [lindex $shared 1] kept"

# ---------------------------------------------------------------------------
# Spare gates
# ---------------------------------------------------------------------------

# After the tie repair, which would give every tied spare pin a tie of its
# own. The gates and ties stay where legalization puts them.
set spare_cells [add_spare_gates $sites]
puts "spare gates and ties: [llength $spare_cells]"

detailed_placement
optimize_mirroring
check_placement
fix_spares

estimate_parasitics -placement
report_stage place
save_stage place

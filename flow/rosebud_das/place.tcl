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
# The engines' reset on a branch of its own
# ---------------------------------------------------------------------------

# The core's reset reaches every clk_core register of the band and the four
# engines' rst_core_n pins, whose timing views ask 1.29 ns ahead of the
# clock for the engines' own reset trees. Buffered with the band's
# registers, the pins sat 20 buffers deep and missed 7.5 ns by 0.100 ns
# (run 19a). A buffer beside the net's driver takes the four pins, so that
# repair buffers their long wires apart from the band's registers. It goes
# in after the first placement, since the timing-driven one buffers the net.
set engine_resets [get_pins {u_engine0/rst_core_n u_engine1/rst_core_n u_engine2/rst_core_n u_engine3/rst_core_n}]
set reset_net [get_nets -of_objects [lindex $engine_resets 0]]
foreach pin $engine_resets {
    if {[get_name [get_nets -of_objects $pin]] ne [get_name $reset_net]} {
        error "place: [get_full_name $pin] is not on [get_name $reset_net]"
    }
}
set reset_driver [lindex [get_pins -of_objects $reset_net -filter "direction == output"] 0]
set reset_box [[[ord::get_db_block] findInst [get_name [get_cells -of_objects $reset_driver]]] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $engine_resets -buffer_name engine_reset -net_name engine_reset \
    -location [list [expr {double([$reset_box xMin]) / $dbu}] [expr {double([$reset_box yMin]) / $dbu}]]
puts "engines' reset: [llength $engine_resets] pins on a buffer beside [get_full_name $reset_driver]"

# ---------------------------------------------------------------------------
# Spare flops
# ---------------------------------------------------------------------------

# Groups every 130 um over the rows, as in the engine. Each group's
# flops take the clock of the nearest flop, so those beside the control
# unit run on clk_cfg and join its chain.
set sites [spare_sites 130.0 130.0]
set spare_flops [add_spare_flops $sites scan_en]
puts "spare groups: [llength $sites], spare flops: [llength $spare_flops]"
foreach flop $spare_flops {
    $flop setPlacementStatus FIRM
}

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

foreach flop $spare_flops {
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

# Repair buffers a tie net as if it were a signal: it strung buffers and
# inverters behind the tie cells, whose nets reached 2.1 ns of slew at the
# slow corner, which timing cannot see on a constant net. Each such tree
# gives way to a tie cell of the right value at every pin that it fed, and
# later repairs leave the tie nets alone.
set ties [flatten_tie_trees sg13g2_tiehi L_HI sg13g2_tielo L_LO]
puts "tie trees: [lindex $ties 0] buffers and inverters removed, [lindex $ties 1] tie cells added,\
      [lindex $ties 2] tie nets held"

# One tie per value and eight pins of each macro, in place of one a pin
set shared [share_macro_ties sg13g2_tiehi L_HI sg13g2_tielo L_LO 8]
puts "macro ties: [lindex $shared 0] removed, [lindex $shared 1] kept"

# ---------------------------------------------------------------------------
# Revision ties and spare gates
# ---------------------------------------------------------------------------

# Both after the tie clean-up, which removes ties that drive nothing.
set revision [keep_revision_ties *u_revision*]
puts "revision ties kept: [llength $revision]"
set spare_cells [add_spare_gates $sites]
puts "spare gates and ties: [llength $spare_cells]"

run_hook rosebud_das_place
detailed_placement
optimize_mirroring
check_placement
fix_spares

estimate_parasitics -placement
report_stage place
save_stage place

# ---------------------------------------------------------------------------
# eco.tcl
# Top repair on global routes, then detailed routing
# ---------------------------------------------------------------------------

source flow/rosebud_das/setup.tcl
load_stage route 1

foreach {layer share} {
    Metal2    0.30
    Metal3    0.30
    Metal4    0.10
    Metal5    0.10
    TopMetal1 0.10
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
report_stage eco before

# Slew and capacitance keep 20% and 10% from their limits: once extracted,
# an engine output (300 fF) ended 3% over its limit and eight long nets in
# the band up to 27% over the slew limit of 1 ns.
repair_design -slew_margin 20 -cap_margin 10
# The port buffers stay: setup repair had taken out 18 of the AXI4-Lite
# inputs' buffers, which the sign-off's electrical check asks for.
repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_route -end_incremental

# The incremental route patches the repaired nets without the congestion
# iterations, and left hundreds of gcell edges over the capacity held back
# for the detailed router at the top. A full route with its iterations
# gives detailed routing the guides.
global_route -congestion_iterations 100 -verbose

# Hold again on the new routes, which move the short paths most; the few
# buffers go in incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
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
# Repair on the extracted wires
# ---------------------------------------------------------------------------

# Three two-pin nets in the band, 600 to 760 um long on buf_1 drivers,
# extracted at 1.03 to 1.15 ns of slew where the global routes had promised
# under 0.8 (run 07c). They are repaired on their routed wires, which each
# corner reads as the sign-off extracts them at its own RC, so the margins
# cover only the routes that the repair changes.
write_def [stage_path eco routed.def]
read_corner_parasitics [stage_path eco routed.def] [stage_path eco routed.spef]
report_stage eco routed
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.08 -skip_pin_swap -skip_buffer_removal
# The stronger drivers shortened a few paths, which end 6 ps short of
# hold without another round.
repair_timing -hold -hold_margin 0.07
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
# Long nets
# ---------------------------------------------------------------------------

# The last routes can lead an AXI4-Lite input round the band's congestion
# (s_axil_araddr[7]: 3.3 mm, 1.02 ns of slew at sign-off, run 14c), and
# repair cannot buffer a net that a port drives over the engines, since no
# row lies near its pin. Every signal net whose slew at the slow corner
# passes 0.9 ns, at a pin or at its output port, is routed again at twice
# the width and spacing on the vertical layers Metal4 and TopMetal1, which
# carry its long runs over the engines. The slew is the sign-off's reading,
# so the 0.1 ns under the limit covers the neighbours that the wide routes
# push aside. Widened on Metal2 to Metal5 as well, three such nets took
# five horizontal tracks too many in the band's channel below unwrap bank 2,
# where their port buffers stand (run 20a).
write_def [stage_path eco long.def]
read_corner_parasitics [stage_path eco long.def] [stage_path eco long.spef]
set block [ord::get_db_block]
set long  {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
        continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin   [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            set port  [get_ports [$bterm getName]]
            set worst [expr {max($worst, [get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
        }
    }
    if {$worst > 0.9} {
        puts [format "long net %s: %.3f ns of slew, routed again wide" [$net getName] $worst]
        lappend long $net
    }
}
if {[llength $long] > 0} {
    set tech   [ord::get_db_tech]
    set widths {}
    set spaces {}
    foreach name {Metal4 TopMetal1} {
        set layer [$tech findLayer $name]
        lappend widths $name [expr {2.0 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
        lappend spaces $name [expr {2.0 * [$layer getSpacing] / [$tech getDbUnitsPerMicron]}]
    }
    create_ndr -name port_wide -width $widths -spacing $spaces
    global_route -start_incremental
    foreach net $long {
        assign_ndr -ndr port_wide -net [$net getName]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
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
}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Plain fill only, since the kit's decap cells break M1.b.
filler_placement $fillers
global_connect
check_placement

run_hook rosebud_das_eco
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
foreach clock {clk_core clk_cfg} {
    puts [format "%s: mean arrival %.3f ns slow, %.3f ns fast" $clock \
        [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}
report_clock_latency -include_internal_latency -corner slow

write_verilog $build/final.v
write_sdc $build/final.sdc
file copy -force [stage_path eco def] $build/final.def

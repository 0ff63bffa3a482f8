# ---------------------------------------------------------------------------
# floorplan.tcl
# Outline, engines, SRAM rows, PLL keep-out and pins
# ---------------------------------------------------------------------------

source flow/rosebud_das/setup.tcl
source scripts/scan_swap.tcl

read_verilog $netlist
link_design $design
read_sdc $sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc size_of {name} {
    set master [[$::block findInst $name] getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# The instances of a macro, sorted by path
proc find_macros {master count} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] != $count} {
        error "floorplan: [llength $names] instances of $master, expected $count"
    }
    lsort -dictionary $names
}

# ---------------------------------------------------------------------------
# Engines and macros
# ---------------------------------------------------------------------------

foreach k {0 1 2 3} {
    set inst [$block findInst u_engine$k]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        error "floorplan: u_engine$k is missing or not a hardened block"
    }
}
lassign [size_of u_engine0] engine_w engine_h

lassign [find_macros RM_IHPSG13_2P_512x32_c2_bm_bist 2] ring0 ring1
lassign [find_macros RM_IHPSG13_2P_256x32_c2_bm_bist 1] gauge
lassign [find_macros RM_IHPSG13_1P_512x64_c2_bm_bist 4] bank0 bank1 bank2 bank3

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

# Swapped before the grid is built, since swapping crashes after it
set scan_pairs {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
puts "scan flops: [scan_swap $scan_pairs scan_en]"

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set site_w 0.48
set row_h  3.78

set channel     30.0
set margin      10.0
set band_gap    20.0
set keepout     450.0
set halo        10.0
set utilization 0.60
set max_area    7.0e6

# One row and ten sites between core and die keep the rails and their via
# stacks inside the die.
set core_x0 [expr {10 * $site_w}]
set core_y0 $row_h

# The die is as wide as the two engine columns, or as the north row of SRAMs
# with 5 um between them, whichever is wider. Narrower engines keep their
# 30 um channel and move apart from the die's edges.
set north_row [list $gauge $ring1 $bank2 $bank3]
set row_width 0.0
foreach name $north_row {
    set row_width [expr {$row_width + [lindex [size_of $name] 0]}]
}
set die_w  [expr {max(2 * $engine_w + $channel + 2 * $margin, $row_width + 3 * 5.0 + 2 * $core_x0)}]
set side_x [expr {($die_w - 2 * $engine_w - $channel) / 2}]

proc band_top {rows} {
    expr {$::core_y0 + $rows * $::row_h}
}

proc die_height {rows} {
    expr {ceil([band_top $rows] + $::band_gap + 2 * $::engine_h + $::channel + $::margin)}
}

# Die, engines, SRAM rows and cell rows for a band of the given height.
# Returns the cell rows' area.
proc build_outline {rows} {
    global block site site_w row_h core_x0 core_y0 core_x1 die_w margin side_x channel north_row row_width \
        keepout halo engine_w engine_h ring0 ring1 gauge bank0 bank1 bank2 bank3 column

    set band_top [band_top $rows]
    set die_h    [die_height $rows]

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus NONE
        }
    }
    initialize_floorplan -site $site \
        -die_area  [list 0 0 $die_w $die_h] \
        -core_area [list $core_x0 $core_y0 [expr {$die_w - $core_x0}] [expr {$die_h - $core_y0}]]
    set core_x1 [microns [[$block getCoreArea] xMax]]

    # Tracks on the cells' grid. TopMetal1 tracks lie at width plus spacing,
    # because the LEF pitch of 2.28 um leaves wires 0.64 um apart against a
    # rule of 1.64 um.
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
    make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

    # Engines in two rows of two along the north edge, all R0
    set north_y [expr {$die_h - $margin - $engine_h}]
    set south_y [expr {$north_y - $channel - $engine_h}]
    set west_x  $side_x
    set east_x  [expr {$side_x + $engine_w + $channel}]
    foreach name {u_engine0 u_engine1 u_engine2 u_engine3} x [list $west_x $east_x $west_x $east_x] \
        y [list $south_y $south_y $north_y $north_y] {
        place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    }

    # North row R0, pins down, tops on the band's top edge, spread over the
    # core's width
    set gap [expr {($core_x1 - $core_x0 - $row_width) / ([llength $north_row] - 1)}]
    set x $core_x0
    foreach name $north_row {
        lassign [size_of $name] width height
        set column($name) [expr {floor($x / $site_w + 1e-6) * $site_w}]
        place_macro -macro_name $name -orientation R0 -exact \
            -location [list $column($name) [expr {$band_top - $height}]]
        set x [expr {$x + $width + $gap}]
    }

    # South row MX, pins up, each macro under its partner in the north row
    set column($ring0) $column($ring1)
    set column($bank0) $column($bank2)
    set column($bank1) $column($bank3)
    foreach name [list $ring0 $bank0 $bank1] {
        place_macro -macro_name $name -orientation MX -exact -location [list $column($name) $core_y0]
    }
    if {$column($ring0) - $keepout < 100.0} {
        error "floorplan: ring 0 starts [format %.2f [expr {$column($ring0) - $keepout}]] um east of the keep-out"
    }

    # Cell rows only in the band, none beside the engines or in the keep-out
    set keepout_x [expr {ceil($keepout / $site_w) * $site_w}]
    foreach row [$block getRows] {
        set box    [$row getBBox]
        set bottom [microns [$box yMin]]
        if {$bottom + $row_h > $band_top + 1e-3} {
            odb::dbRow_destroy $row
        } elseif {$bottom < $keepout} {
            set name      [$row getName]
            set orient    [$row getOrient]
            set row_site  [$row getSite]
            set count     [expr {int(round(([microns [$box xMax]] - $keepout_x) / $site_w))}]
            odb::dbRow_destroy $row
            odb::dbRow_create $block $name $row_site [ord::microns_to_dbu $keepout_x] [$box yMin] \
                $orient HORIZONTAL $count [$row_site getWidth]
        }
    }
    cut_rows -halo_width_x $halo -halo_width_y $halo

    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set area [expr {$area + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
    return $area
}

# The band is the smallest that holds the scan netlist at the starting
# utilization. It keeps at least 150 um of channel between the SRAM rows and
# a 35 um strip between the keep-out and the gauge delay for the ADC entry,
# and it is cut to the largest die within the area limit. A die that is over
# the limit even so is built and reported, and the floorplan check fails it.
lassign [size_of $ring0] ring0_w ring0_h
lassign [size_of $ring1] ring1_w ring1_h
lassign [size_of $gauge] gauge_w gauge_h
set min_channel 150.0
set min_strip   35.0
set min_rows [expr {int(ceil(max($ring0_h + $min_channel + $ring1_h, \
                                 $keepout + $min_strip + $gauge_h - $core_y0) / $row_h))}]
set max_rows $min_rows
while {$die_w * [die_height [expr {$max_rows + 1}]] <= $max_area} {
    incr max_rows
}
set wanted [expr {$cell_area / $utilization}]
set rows   $min_rows
set placeable [build_outline $rows]
while {$placeable < $wanted && $rows < $max_rows} {
    incr rows [expr {max(1, min($max_rows - $rows, int(($wanted - $placeable) / (($core_x1 - $keepout) * $row_h))))}]
    set placeable [build_outline $rows]
}
if {$die_w * [die_height $rows] > $max_area} {
    puts "WARNING: engines of [format %.2f $engine_w] x [format %.2f $engine_h] um give a die of\
          [format %.3f [expr {$die_w * [die_height $rows] / 1e6}]] mm2, over the limit"
}
set band_top [band_top $rows]
set die_h    [die_height $rows]

# Engines and SRAMs stay where they are through placement and repair
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ---------------------------------------------------------------------------
# Room at the north SRAMs' pin edges
# ---------------------------------------------------------------------------

# Release 1.5's global routes overflowed by 25 tracks on 25 gcell edges, 9 of
# them along the pin edges of unwrap banks 2 and 3 (y 432 to 446 um), where
# the BIST pins joined the functional ones, and the congestion map showed
# the band's cells packed up to the halo there. A strip below each of the
# two banks' pin edges, beyond the halo, holds at most half the density, so
# that the pins' wires find tracks to leave the edge. The gauge and ring 1
# get none: under the gauge the band is only 35 um tall beside the PLL
# keep-out, and a strip there slowed the gauge's logic by 0.3 ns (run 19b).
set pin_strip         20.0
set pin_strip_density 50
foreach name [list $bank2 $bank3] {
    set box [[$block findInst $name] getBBox]
    set top [expr {[microns [$box yMin]] - $halo}]
    create_blockage -region [list [microns [$box xMin]] [expr {$top - $pin_strip}] [microns [$box xMax]] $top] \
        -max_density $pin_strip_density
}

# ---------------------------------------------------------------------------
# PLL keep-out
# ---------------------------------------------------------------------------

# No cells, wires or grid on any layer
create_blockage -region [list 0 0 $keepout $keepout]
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        create_obstruction -region [list 0 0 $keepout $keepout] -layer [$layer getName]
    }
}

# ---------------------------------------------------------------------------
# Engine obstructions
# ---------------------------------------------------------------------------

# The engine's abstract keeps its wires as drawn. The top routes nothing
# over an engine below TopMetal1, except in a strip of 3 um along the south
# edge where the wires reach the engine's pins.
foreach name {u_engine0 u_engine1 u_engine2 u_engine3} {
    set box    [[$block findInst $name] getBBox]
    set region [list [microns [$box xMin]] [expr {[microns [$box yMin]] + 3.0}] \
                     [microns [$box xMax]] [microns [$box yMax]]]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        create_obstruction -region $region -layer $layer
    }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Every pin stands where release 1.2 placed it, so the SoC sees no change:
# the ADC above the keep-out, the stream beside the unwrap banks, clocks,
# resets and scan in the gap west of ring 0, and AXI4-Lite on TopMetal1 over
# the north engines, on tracks clear of their supply straps.
source flow/rosebud_das/pins.tcl

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open [stage_path floorplan rpt] w]
puts $report [format "%-28s %9.2f x %.2f um, %.3f mm2" die $die_w $die_h [expr {$die_w * $die_h / 1e6}]]
puts $report [format "%-28s %9d rows, top at %.2f um" band $rows $band_top]
puts $report [format "%-28s %9.2f um" "band to south engines" [expr {$die_h - $margin - 2 * $engine_h - $channel - $band_top}]]
puts $report [format "%-28s %9.2f to %.2f um" "channel between rows" \
    [expr {$core_y0 + [lindex [size_of $ring0] 1]}] [expr {$band_top - [lindex [size_of $ring1] 1]}]]
foreach name [list u_engine0 u_engine1 u_engine2 u_engine3 $gauge $ring1 $bank2 $bank3 $ring0 $bank0 $bank1] {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    puts $report [format "%-40s %-32s %-3s %8.2f %8.2f" $name [[$inst getMaster] getName] \
        [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
puts $report [format "%-28s %9.0f um2" "cell area, scan netlist" $cell_area]
puts $report [format "%-28s %9.0f um2" "placeable area" $placeable]
puts $report [format "%-28s %9.1f %%" "band utilization" [expr {100.0 * $cell_area / $placeable}]]
puts $report [format "%-28s %9d" "AXI4-Lite pins on TopMetal1" [llength [get_ports s_axil_*]]]
close $report
puts [exec cat [stage_path floorplan rpt]]
if {$cell_area / $placeable > $utilization + 0.005} {
    puts "WARNING: band utilization [format %.1f [expr {100.0 * $cell_area / $placeable}]] % exceeds\
          [format %.0f [expr {100 * $utilization}]] % at the largest die within [format %.1f [expr {$max_area / 1e6}]] mm2"
}

run_hook rosebud_das_floorplan
save_stage floorplan

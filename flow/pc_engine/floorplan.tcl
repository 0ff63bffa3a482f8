# ---------------------------------------------------------------------------
# floorplan.tcl
# Engine outline, macros, pins and scan flops
# ---------------------------------------------------------------------------

source flow/pc_engine/setup.tcl
source scripts/scan_swap.tcl

read_verilog $netlist
link_design $design
read_sdc $sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline and macros
# ---------------------------------------------------------------------------

# Scan flops and their plain masters
set scan_pairs {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Cell area of the scan netlist
set db         [ord::get_db]
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[dict exists $scan_pairs [$master getName]]} {
        set master [$db findMaster [dict get $scan_pairs [$master getName]]]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Two rows of macros facing each other across a channel along the north
# edge. The north row stands R0 with its pins down, the south row MX with
# its pins up. The delay lines sit west of the replica and product RAMs,
# next to the strip that joins the channel to the rest of the core. A
# passage between the two columns and a narrower one along the east edge
# give the channel more ways south, so that its east end is no dead end.
# The south row's tops line up, so that the channel has one floor under
# both columns and is taller under the shorter delay macro.
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc place_at {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

set delay_256 [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist u_fft.u_stage9.*]
set delay_128 [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist u_fft.u_stage8.*]
set replica   [find_macro RM_IHPSG13_1P_512x32_c2_bm_bist u_replica.*]
set product   [find_macro RM_IHPSG13_1P_512x32_c2_bm_bist u_product.*]
lassign [macro_size $replica]   replica_width replica_height
lassign [macro_size $delay_256] delay_width   delay_height

set channel      150.0
set passage      80.0
set east_passage 50.0

# The die is 1,480 um wide, the width that the top's two engine columns are
# planned for, unless the macro rows and a strip of 150 um need more.
set plan_width  1480.0
set min_strip   150.0
set margin      4.0
set site_width  0.48
set row_height  3.78
set core_x      [expr {ceil($margin / $site_width) * $site_width}]
set core_y      [expr {ceil($margin / $row_height) * $row_height}]
set die_width   [expr {max($plan_width, 2 * $core_x + $min_strip + $delay_width + $passage + $replica_width + $east_passage)}]
set sites       [expr {int(floor(($die_width - 2 * $core_x) / $site_width))}]
set core_right  [expr {$core_x + $sites * $site_width}]
set die_width   [expr {$core_right + $core_x}]

# Outline, macros and rows for a core of the given rows. Returns the area of
# the rows.
proc build_outline {rows} {
    global block dbu site core_x core_y core_right row_height halo channel passage east_passage site_width \
        delay_256 delay_128 replica product delay_width delay_height replica_width replica_height \
        core_top die_height delay_x
    foreach inst [list $delay_256 $delay_128 $replica $product] {
        $inst setPlacementStatus NONE
    }
    set core_top   [expr {$core_y + $rows * $row_height}]
    set die_height [expr {$core_top + $core_y}]
    initialize_floorplan -site $site \
        -die_area  [list 0 0 [expr {$core_right + $core_x}] $die_height] \
        -core_area [list $core_x $core_y $core_right $core_top]

    set replica_x [expr {floor(($core_right - $east_passage - $replica_width) / $site_width) * $site_width}]
    set delay_x   [expr {floor(($replica_x - $passage - $delay_width) / $site_width) * $site_width}]
    set north_delay   [expr {$core_top - $delay_height}]
    set north_replica [expr {$core_top - $replica_height}]
    set floor         [expr {min($north_delay, $north_replica) - $channel}]
    place_at $delay_256 $delay_x   $north_delay   R0
    place_at $replica   $replica_x $north_replica R0
    place_at $delay_128 $delay_x   [expr {$floor - $delay_height}]   MX
    place_at $product   $replica_x [expr {$floor - $replica_height}] MX

    # No rows under the macros and their halos
    cut_rows -halo_width_x $halo -halo_width_y $halo

    set area 0.0
    foreach row [$block getRows] {
        set box  [$row getBBox]
        set area [expr {$area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
    }
    return $area
}

# Release 1.2 sized the outline at 211 rows for the utilization target,
# and the SoC's floorplan held it through release 1.4. Release 1.5's memory
# test logic (4,749 um2 at the floorplan) takes the cells past 65% of those
# rows, so the core gains one row on its north edge, which the top's die
# can still hold within 7 mm2.
set rows 212
set placeable [build_outline $rows]

puts [format "outline: %.2f x %.2f um, %d rows, cells %.0f um2 over %.0f um2 of rows (%.1f%%)" \
    $die_width $die_height $rows $cell_area $placeable [expr {100.0 * $cell_area / $placeable}]]
puts [format "strip beside the macros: %.1f um" [expr {$delay_x - $core_x}]]

# Soft blockages over the passages beside the single-port memories, where
# the placer packed logic into the mouths and global routing overflowed
foreach memory [list $replica $product] neighbour [list $delay_256 $delay_128] {
    set box [$memory getBBox]
    foreach {x0 x1} [list [[$neighbour getBBox] xMax] [$box xMin] [$box xMax] [expr {round($core_right * $dbu)}]] {
        set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
        $blockage setSoft
    }
}

# Tracks on the cells' grid, Metal1 to Metal5. The platform's own tracks miss
# it, which slows the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
set_routing_layers -signal $signal_min-$signal_max

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Every pin stands where release 1.2 placed it, on the south edge facing
# the top's band, so the SoC sees no change. The places were chosen with
# the pins 14 Metal4 tracks (6.72 um) apart, which leaves a free TopMetal1
# track beside each pin where the top crosses a row of SRAMs.
source flow/pc_engine/pins.tcl

# Memory test pins of release 1.5, at the same pitch in the free span east
# of enable, which comes from the same control unit at the top
set test_x [expr {552.96 + 2 * 6.72}]
foreach port [lsort -dictionary [get_ports -quiet bist_*]] {
    place_pin -pin_name [get_name $port] -layer Metal4 -location [list $test_x 0.36] -pin_size {0.2 0.72}
    set test_x [expr {$test_x + 6.72}]
}

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

# Swapped before the grid is built, since swapping crashes after it
puts "scan flops: [scan_swap $scan_pairs scan_en]"

save_stage floorplan

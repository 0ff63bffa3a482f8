# ---------------------------------------------------------------------------
# pdn.tcl
# Top grid, SRAM grids and engine connections
# ---------------------------------------------------------------------------

source flow/rosebud_das/setup.tcl
load_stage floorplan

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Engine columns
# ---------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set engine_low  [$die yMax]
set west_column [$die xMin]
set east_column [$die xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pc_engine"} {
        continue
    }
    set box [$inst getBBox]
    set engine_low [expr {min($engine_low, [$box yMin])}]
    if {[$box xMin] < ([$die xMin] + [$die xMax]) / 2} {
        set west_column [expr {max($west_column, [$box xMax])}]
    } else {
        set east_column [expr {min($east_column, [$box xMin])}]
    }
}
set channel_centre [expr {double($west_column + $east_column) / 2 / $dbu}]
set core_x0        [expr {double([$core xMin]) / $dbu}]

# ---------------------------------------------------------------------------
# Top grid
# ---------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -spacing 7.8 -pitch 20.0 -number_of_straps 1 \
    -offset [expr {$channel_centre - 5.0 - $core_x0}]
add_pdn_stripe -grid top -layer TopMetal2 -width 4.0 -spacing 6.0 -pitch 50.0 -offset 10.0

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# SRAM grids
# ---------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells $macros -grid_over_boundary \
    -halo {2 2 2 2}

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# Engine connections
# ---------------------------------------------------------------------------

define_pdn_grid -name engine -macro -cells pc_engine -grid_over_pg_pins

add_pdn_connect -grid engine -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

# The top's TopMetal1 straps stay off the engines, so that they never run
# beside or across the engines' own straps. Only the pair in the channel
# between the engine columns continues north, which ties the TopMetal2 straps
# over the engines to the band.
set layer  [$tech findLayer TopMetal1]
set covers [list \
    [odb::dbObstruction_create $block $layer [$die xMin] $engine_low $west_column [$die yMax]] \
    [odb::dbObstruction_create $block $layer $east_column $engine_low [$die xMax] [$die yMax]]]

# Nor do they run in the gaps between the SRAMs of a row, through which the
# signal wires between the band and the engines pass on Metal2, Metal4 and
# TopMetal1: a strap there took the tracks that the congestion map showed
# short in the gap between ring 1 and bank 2. The SRAMs' own grids reach the
# straps on either side.
set rows {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $macros [[$inst getMaster] getName]] >= 0} {
        set box [$inst getBBox]
        dict lappend rows [$inst getOrient] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
dict for {orient boxes} $rows {
    set boxes [lsort -integer -index 0 $boxes]
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        set low  [expr {min([lindex $left 2], [lindex $right 2])}]
        set high [expr {max([lindex $left 3], [lindex $right 3])}]
        lappend covers [odb::dbObstruction_create $block $layer [lindex $left 1] $low [lindex $right 0] $high]
    }
}

pdngen

foreach cover $covers {
    odb::dbObstruction_destroy $cover
}

check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------------------
# TopMetal1 tracks
# ---------------------------------------------------------------------------

# Supply shapes on TopMetal1: the top's straps and vias, and the engines' pins
set supply_shapes {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set boxes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
            foreach box $boxes {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                    lappend supply_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pc_engine"} {
        continue
    }
    lassign [$inst getLocation] x0 y0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                    lappend supply_shapes [list [expr {$x0 + [$box xMin]}] [expr {$y0 + [$box yMin]}] \
                                                [expr {$x0 + [$box xMax]}] [expr {$y0 + [$box yMax]}]]
                }
            }
        }
    }
}

# Signal tracks at 3.28 um that keep 1.64 um from every supply shape
proc free_tracks {x_low x_high y_low y_high} {
    set pitch [expr {round(3.28 * $::dbu)}]
    set reach [expr {round((0.82 + 1.64) * $::dbu)}]
    set count 0
    for {set x [expr {round(1.64 * $::dbu)}]} {$x <= $x_high} {incr x $pitch} {
        if {$x < $x_low} {
            continue
        }
        set clear 1
        foreach shape $::supply_shapes {
            lassign $shape a b c d
            if {$b < $y_high && $d > $y_low && $x + $reach > $a && $x - $reach < $c} {
                set clear 0
                break
            }
        }
        incr count $clear
    }
    return $count
}

set north_low [$die yMax]
set north_top [$die yMin]
foreach inst [$block getInsts] {
    if {[lsearch -exact $macros [[$inst getMaster] getName]] >= 0 && [$inst getOrient] eq "R0"} {
        set north_low [expr {min($north_low, [[$inst getBBox] yMin])}]
        set north_top [expr {max($north_top, [[$inst getBBox] yMax])}]
    }
}
set all_tracks [expr {int(([$core xMax] - [$core xMin]) / (3.28 * $dbu))}]

set report [open [stage_path pdn tracks.rpt] w]
puts $report [format "%-28s %6s %6s" region tracks free]
puts $report [format "%-28s %6d %6d" "north row" $all_tracks \
    [free_tracks [$core xMin] [$core xMax] $north_low $north_top]]
foreach name {u_engine0 u_engine1 u_engine2 u_engine3} {
    set box [[$block findInst $name] getBBox]
    puts $report [format "%-28s %6d %6d" "over $name" \
        [expr {int([$box getDX] / (3.28 * $dbu))}] \
        [free_tracks [$box xMin] [$box xMax] [$box yMin] [$box yMax]]]
}
close $report
puts [exec cat [stage_path pdn tracks.rpt]]

run_hook rosebud_das_pdn
save_stage pdn

# ---------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan, scan and layer targets of one level
# ---------------------------------------------------------------------------

# CHECK_TARGETS is a dict. Keys: utilization (target and tolerance, or a
# ceiling with at_most), max_area (mm2), pins (glob and die edge pairs),
# orients, top_layer, top_supply_layer, keep_out (a box in um, or empty),
# chains (clock and chain indexes), max_chain, max_channel (um between
# hardened blocks). CHECK_STAGE floorplan judges the outline, pins and
# macros, routed the chains and the wires. Any failure exits with 1.

set failed 0
proc verdict {ok text} {
    global failed
    puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} {
        set failed 1
    }
}

set targets $::env(CHECK_TARGETS)
set stage   $::env(CHECK_STAGE)
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)

set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
    expr {double($value) / $::dbu}
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

if {$stage eq "floorplan"} {

    # -----------------------------------------------------------------------
    # Outline and starting utilization
    # -----------------------------------------------------------------------

    # Cells of the scan netlist over the rows. The floorplan leaves no rows
    # under macros and their halos, in the keep-out, or beside the hardened
    # blocks, so the rows are the placeable area.
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
    }
    set utilization [expr {$cell_area / $row_area}]
    lassign [dict get $targets utilization] goal tolerance
    if {$tolerance eq "at_most"} {
        set ok [expr {$utilization <= $goal}]
        set goal_text [format "at most %.1f%%" [expr {100 * $goal}]]
    } else {
        set ok [expr {abs($utilization - $goal) <= $tolerance}]
        set goal_text [format "%.1f%% within %.1f" [expr {100 * $goal}] [expr {100 * $tolerance}]]
    }
    verdict $ok [format "starting utilization %.1f%% of %.0f um2 of rows, target %s" [expr {100 * $utilization}] \
        [expr {$row_area / $dbu / $dbu}] $goal_text]

    set area [expr {[microns [$die dx]] * [microns [$die dy]] / 1e6}]
    verdict [expr {$area <= [dict get $targets max_area]}] \
        [format "die %.2f x %.2f um, %.3f mm2, limit %.3f mm2" [microns [$die dx]] [microns [$die dy]] $area \
            [dict get $targets max_area]]

    # -----------------------------------------------------------------------
    # Pins
    # -----------------------------------------------------------------------

    set astray {}
    set unplaced {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set edge ""
        foreach {pattern side} [dict get $targets pins] {
            if {[string match $pattern [$bterm getName]]} {
                set edge $side
                break
            }
        }
        if {![llength [$bterm getBPins]]} {
            lappend unplaced [$bterm getName]
        }
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            switch $edge {
                bottom  { set on [expr {[$box yMin] == [$die yMin]}] }
                top     { set on [expr {[$box yMax] == [$die yMax]}] }
                left    { set on [expr {[$box xMin] == [$die xMin]}] }
                right   { set on [expr {[$box xMax] == [$die xMax]}] }
                default { set on 0 }
            }
            if {!$on} {
                lappend astray [$bterm getName]
            }
        }
    }
    verdict [expr {![llength $astray] && ![llength $unplaced]}] \
        [string trim "signal pins on their edges: [llength $astray] astray, [llength $unplaced] unplaced\
                      [lrange [concat $astray $unplaced] 0 9]"]

    # -----------------------------------------------------------------------
    # Macros
    # -----------------------------------------------------------------------

    # Each macro is fixed inside the die in an allowed orientation, and the
    # edge that holds its signal pins faces the logic rather than the die's
    # edge. The core is no guide at the top, whose rows lie in the band alone.
    foreach inst $macros {
        set box [$inst getBBox]
        set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
                          && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$iterm getBBox]
            set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0 - ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0 - ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        set mean_x [expr {$count ? $sum_x / $count / [$box getDX] : 0}]
        set mean_y [expr {$count ? $sum_y / $count / [$box getDY] : 0}]
        if {abs($mean_x) > abs($mean_y)} {
            set facing [expr {$mean_x > 0 ? "east" : "west"}]
            set room   [expr {$mean_x > 0 ? [$die xMax] - [$box xMax] : [$box xMin] - [$die xMin]}]
        } else {
            set facing [expr {$mean_y > 0 ? "north" : "south"}]
            set room   [expr {$mean_y > 0 ? [$die yMax] - [$box yMax] : [$box yMin] - [$die yMin]}]
        }
        set room [microns $room]
        set status [$inst getPlacementStatus]
        verdict [expr {[$inst getOrient] in [dict get $targets orients] && $inside && $status in {FIRM LOCKED COVER}
                       && $room > 20.0}] \
            [format "macro %s %s, %s, %s the die, pins face %s with %.1f um before the die's edge" \
                [$inst getName] [$inst getOrient] $status [expr {$inside ? "inside" : "outside"}] $facing $room]
    }

    set overlaps 0
    foreach a $macros {
        foreach b $macros {
            set p [$a getBBox]
            set q [$b getBBox]
            if {[$a getId] < [$b getId] && [$p xMin] < [$q xMax] && [$q xMin] < [$p xMax]
                    && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
                incr overlaps
            }
        }
    }
    verdict [expr {!$overlaps}] "macros overlap in $overlaps pairs"

    # -----------------------------------------------------------------------
    # Channels between hardened blocks
    # -----------------------------------------------------------------------

    # The gap between two blocks that face each other along one axis
    set blocks [lmap inst $macros {expr {[string match RM_IHPSG13_* [[$inst getMaster] getName]] ? [continue] : $inst}}]
    set widest 0.0
    set pairs 0
    foreach a $blocks {
        foreach b $blocks {
            if {[$a getId] >= [$b getId]} {
                continue
            }
            set p [$a getBBox]
            set q [$b getBBox]
            if {[$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
                set gap [expr {max([$q xMin] - [$p xMax], [$p xMin] - [$q xMax])}]
            } elseif {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax]} {
                set gap [expr {max([$q yMin] - [$p yMax], [$p yMin] - [$q yMax])}]
            } else {
                continue
            }
            set widest [expr {max($widest, [microns $gap])}]
            incr pairs
        }
    }
    if {$pairs} {
        verdict [expr {$widest <= [dict get $targets max_channel]}] \
            [format "channels between %d pairs of blocks at most %.1f um, limit %.1f um" $pairs $widest \
                [dict get $targets max_channel]]
    } else {
        puts "N/A  no hardened blocks, so no channels between them"
    }
}

# ---------------------------------------------------------------------------
# Keep-out
# ---------------------------------------------------------------------------

# No instance or pin inside at any stage, and no wire of any net on any layer
# once there are wires
set keep_out [dict get $targets keep_out]
if {[llength $keep_out]} {
    lassign [lmap value $keep_out {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set inside {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst isPlaced] && [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            lappend inside [$inst getName]
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                    lappend inside [$bterm getName]
                }
            }
        }
    }
    verdict [expr {![llength $inside]}] "keep-out {$keep_out} holds [llength $inside] instances and pins [lrange $inside 0 4]"
}

# ---------------------------------------------------------------------------
# Wires
# ---------------------------------------------------------------------------

# Read from the DEF's text: every routed segment and via of the signal nets
# and of the supply nets, with its layer and width
proc def_wires {text section} {
    set start [string first "\n$section " $text]
    if {$start < 0} {
        return {}
    }
    set end  [string first "\nEND $section" $text $start]
    set wires {}
    foreach line [split [string range $text $start $end] \n] {
        if {![regexp {^\s*(?:\+\s*)?(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s*(\d*)} $line -> layer width]} {
            continue
        }
        set x ""
        set y ""
        set previous {}
        foreach {match px py} [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} $line] {
            set x [expr {$px eq "*" ? $x : $px}]
            set y [expr {$py eq "*" ? $y : $py}]
            if {[llength $previous]} {
                lassign $previous ax ay
                lappend wires [list $layer $width [expr {min($ax, $x)}] [expr {min($ay, $y)}] \
                    [expr {max($ax, $x)}] [expr {max($ay, $y)}]]
            } else {
                lappend wires [list $layer $width $x $y $x $y]
            }
            set previous [list $x $y]
        }
    }
    return $wires
}

if {$stage eq "routed"} {
    set file [open $::env(CHECK_DEF)]
    set text [read $file]
    close $file
    set signal_wires [def_wires $text NETS]
    set supply_wires [def_wires $text SPECIALNETS]

    # Layers of the signal wires and of the supply wires
    set top_level    [[$tech findLayer [dict get $targets top_layer]] getRoutingLevel]
    set supply_level [[$tech findLayer [dict get $targets top_supply_layer]] getRoutingLevel]
    foreach {kind wires limit name} [list signal $signal_wires $top_level [dict get $targets top_layer] \
                                          supply $supply_wires $supply_level [dict get $targets top_supply_layer]] {
        set high {}
        foreach wire $wires {
            set layer [$tech findLayer [lindex $wire 0]]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                dict set high [lindex $wire 0] 1
            }
        }
        verdict [expr {[llength $wires] && ![dict size $high]}] \
            [string trim "[llength $wires] $kind segments and vias, none above $name [dict keys $high]"]
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
                    verdict 0 "pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }

    # Wires in the keep-out, widened by half their width
    if {[llength $keep_out]} {
        set crossing 0
        foreach wire [concat $signal_wires $supply_wires] {
            lassign $wire layer width a b c d
            if {$width eq ""} {
                set found [$tech findLayer $layer]
                set width [expr {$found ne "NULL" && [$found getType] eq "ROUTING" ? [$found getWidth] : 0}]
            }
            set half [expr {$width / 2}]
            if {$a - $half < $x2 && $c + $half > $x1 && $b - $half < $y2 && $d + $half > $y1} {
                incr crossing
            }
        }
        verdict [expr {!$crossing}] "keep-out {$keep_out} holds $crossing wire segments or vias"
    }

    # -----------------------------------------------------------------------
    # Scan chains
    # -----------------------------------------------------------------------

    # The next scan flop from a net, through the buffers and inverters that
    # repair put in, and whether the way there inverts
    proc next_on_chain {net port} {
        set nets [list [list $net 0]]
        set seen {}
        while {[llength $nets]} {
            lassign [lindex $nets 0] net inverted
            set nets [lrange $nets 1 end]
            if {[dict exists $seen [$net getId]]} {
                continue
            }
            dict set seen [$net getId] 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} {
                    return [list port $bterm $inverted]
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return [list flop $inst $inverted]
                }
                set master [[$inst getMaster] getName]
                if {[regexp {_(buf|inv|dlygate)} $master -> kind]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend nets [list [$out getNet] [expr {$inverted ^ ($kind eq "inv")}]]
                        }
                    }
                }
            }
        }
        return [list none {} 0]
    }

    set clock_of {}
    foreach clock [all_clocks] {
        foreach cell [all_registers -clock $clock -edge_triggered -cells] {
            dict set clock_of [[sta::sta_to_db_inst $cell] getId] [get_name $clock]
        }
    }

    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            incr scan_flops
        }
    }

    set stitched 0
    dict for {clock indexes} [dict get $targets chains] {
        foreach index $indexes {
            set input  "scan_in\[$index\]"
            set output "scan_out\[$index\]"
            set net    [[$block findBTerm $input] getNet]
            set length 0
            set clocks {}
            set end    none
            set inversions 0
            while {$net ne "NULL" && $length <= $scan_flops} {
                lassign [next_on_chain $net $output] end item inverted
                incr inversions $inverted
                if {$end ne "flop"} {
                    break
                }
                incr length
                set id [$item getId]
                dict set clocks [expr {[dict exists $clock_of $id] ? [dict get $clock_of $id] : "none"}] 1
                set net [[$item findITerm Q] getNet]
            }
            incr stitched $length
            verdict [expr {$end eq "port" && $length <= [dict get $targets max_chain]
                           && [dict keys $clocks] eq [list $clock]}] \
                "chain $index: $length flops on [dict keys $clocks], [expr {$end eq "port" ? "ends at $output" : "broken"}],\
                 $inversions inverting hops"
        }
    }
    verdict [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops on the chains"
}

exit $failed

# ---------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets of one level
# ---------------------------------------------------------------------------

# Reads CHECK_DEF with CHECK_LEFS, CHECK_LIBS and CHECK_SDC, and holds it to
# CHECK_TARGETS, a dict with utilization, tolerance, pin_edge, orients,
# top_layer, keep_out (a box in um, or empty), chains (a dict of clock and
# chain indexes) and max_chain. CHECK_STAGE floorplan judges the starting
# utilization, placed the chains and the wires. Any failure exits with 1.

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

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# Starting utilization
# ---------------------------------------------------------------------------

# Cells of the scan netlist over the rows, which the floorplan cut under the
# macros and their halos
if {$stage eq "floorplan"} {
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
    verdict [expr {abs($utilization - [dict get $targets utilization]) <= [dict get $targets tolerance]}] \
        [format "starting utilization %.1f%% of %.0f um2, target %.0f%%" [expr {100 * $utilization}] \
            [expr {$row_area / $dbu / $dbu}] [expr {100 * [dict get $targets utilization]}]]
}

# ---------------------------------------------------------------------------
# Pins and macros
# ---------------------------------------------------------------------------

set edge   [dict get $targets pin_edge]
set astray {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        switch $edge {
            bottom { set on [expr {[$box yMin] == [$die yMin]}] }
            top    { set on [expr {[$box yMax] == [$die yMax]}] }
            left   { set on [expr {[$box xMin] == [$die xMin]}] }
            right  { set on [expr {[$box xMax] == [$die xMax]}] }
        }
        if {!$on} {
            lappend astray [$bterm getName]
        }
    }
}
verdict [expr {![llength $astray]}] [string trim "signal pins on the $edge edge [lrange $astray 0 9]"]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                      && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    verdict [expr {[$inst getOrient] in [dict get $targets orients] && $inside && [$inst isFixed]}] \
        "macro [$inst getName] [$inst getOrient], fixed inside the core"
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

# Keep-out: no instance inside
set keep_out [dict get $targets keep_out]
if {[llength $keep_out]} {
    lassign [lmap value $keep_out { expr {round($value * $dbu)} }] x1 y1 x2 y2
    set inside 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            incr inside
        }
    }
    verdict [expr {!$inside}] "keep-out {$keep_out} holds $inside instances"
}

if {$stage ne "placed"} {
    exit $failed
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# The next scan flop from a net, through the buffers and inverter pairs that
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

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

# Signal wires of the DEF, if it has any, no higher than the top layer
set top_level [[[ord::get_db_tech] findLayer [dict get $targets top_layer]] getRoutingLevel]
set file [open $::env(CHECK_DEF)]
set text [read $file]
close $file
set nets_at [string first "\nNETS " $text]
set wires [regexp -all -inline {(?:ROUTED|NEW) (\w+)} [string range $text $nets_at end]]
set high {}
foreach {match layer} $wires {
    set found [[ord::get_db_tech] findLayer $layer]
    if {$found ne "NULL" && [$found getRoutingLevel] > $top_level} {
        dict set high $layer 1
    }
}
if {[llength $wires]} {
    verdict [expr {![dict size $high]}] "signal wires no higher than [dict get $targets top_layer] [dict keys $high]"
} else {
    puts "N/A  no signal wires in this DEF, so their layers are not judged"
}

exit $failed

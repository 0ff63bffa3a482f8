# ---------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placement
# ---------------------------------------------------------------------------

# Stitches the placed scan flops of each clock into chains. domains holds
# pairs of a clock and the first and last chain index of that clock, as in
# {clk_core {0 5}}. Chain k runs from port scan_in[k] to port scan_out[k].
# The flops are ordered along a serpentine of horizontal bands, which keeps
# neighbours in a chain close, and the order is cut into chains of equal
# length. Flops named in avoid_last may not end a chain. Returns the chain
# lengths.
proc scan_stitch {domains {band 40.0} {avoid_last {}} {data_pin SCD} {enable_pin SCE}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set pitch [expr {round($band * $dbu)}]
    set lengths {}

    dict for {clock range} $domains {
        lassign $range first last
        set count [expr {$last - $first + 1}]

        # Scan flops of the clock, in serpentine order
        set keyed {}
        foreach cell [all_registers -clock $clock -edge_triggered -cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {[$inst findITerm $enable_pin] eq "NULL"} {
                continue
            }
            lassign [$inst getLocation] x y
            set row [expr {$y / $pitch}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $along [$inst getName] $inst]
        }
        set flops [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
            lindex $item 3
        }]
        if {![llength $flops]} {
            error "scan_stitch: no scan flop on $clock"
        }

        # Equal shares, each ending on a flop that may end a chain
        set total [llength $flops]
        for {set chain 0} {$chain < $count} {incr chain} {
            set start [expr {$chain * $total / $count}]
            set end   [expr {($chain + 1) * $total / $count - 1}]
            set members [lrange $flops $start $end]
            while {[llength $members] > 1 && [[lindex $members end] getName] in $avoid_last} {
                set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
            }
            set index [expr {$first + $chain}]
            stitch_chain $block $members "scan_in\[$index\]" "scan_out\[$index\]" $data_pin
            lappend lengths [llength $members]
        }
    }
    return $lengths
}

# One chain: the input port, each flop's output to the next one's scan data
# pin, and the last output to the output port in place of its tie.
proc stitch_chain {block members input output data_pin} {
    set in_port [$block findBTerm $input]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $input]
        $in_port connect $net
    }
    foreach inst $members {
        [$inst findITerm $data_pin] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $q connect $net
        }
    }

    set out_port [$block findBTerm $output]
    set old [$out_port getNet]
    $out_port disconnect
    $out_port connect $net
    if {$old ne "NULL"} {
        remove_dead_drivers $old
    }
}

# The tie and the buffers that drove a port, once nothing reads their net
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "NULL"} {
            return
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# ---------------------------------------------------------------------------
# scan_swap.tcl
# Swap flops for their mux-D scan twins
# ---------------------------------------------------------------------------

# Every flop whose master has a twin in pairs (plain master, scan master)
# becomes its scan twin under the same name and on the same nets, with its
# scan enable on the net of the port enable. The database can't swap masters
# whose pins differ, so each flop is made anew. The scan data pins stay open
# until the chains are stitched. Returns the number of flops swapped.
proc scan_swap {pairs enable {enable_pin SCE}} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set port  [$block findBTerm $enable]
    if {$port eq "NULL"} {
        error "scan_swap: no port $enable"
    }
    set enable_net [$port getNet]
    if {$enable_net eq "NULL"} {
        set enable_net [odb::dbNet_create $block $enable]
        $port connect $enable_net
    }

    set twins {}
    dict for {plain scan} $pairs {
        set master [$db findMaster $scan]
        if {$master eq "NULL"} {
            error "scan_swap: no master $scan"
        }
        dict set twins $plain $master
    }

    set flops {}
    foreach inst [$block getInsts] {
        if {[dict exists $twins [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }

    foreach inst $flops {
        set name   [$inst getName]
        set master [dict get $twins [[$inst getMaster] getName]]
        set nets   {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        set status [$inst getPlacementStatus]
        set orient [$inst getOrient]
        set origin [$inst getLocation]

        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm $enable_pin] connect $enable_net
        $twin setOrient $orient
        $twin setLocation {*}$origin
        $twin setPlacementStatus $status
    }
    return [llength $flops]
}

# ---------------------------------------------------------------------------
# cts.tcl
# Top clock trees, insertion delay and timing repair
# ---------------------------------------------------------------------------

source flow/rosebud_das/setup.tcl
source /opt/signoff/sdc.tcl
load_stage place

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# Clusters of eight leaves at most, the kit's fanout limit on every net.
set cts_options {
    -root_buf sg13g2_buf_16
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    -sink_clustering_enable
    -sink_clustering_size 8
    -sink_clustering_max_diameter 60
}
run_hook rosebud_das_cts
clock_tree_synthesis {*}$cts_options

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Earlier clock at the SRAMs
# ---------------------------------------------------------------------------

# At 7.5 ns an SRAM read takes nearly the whole period: the kit's slow table
# gives the 2P 512x32 up to 6.86 ns of access (7.21 ns derated), and
# release 1.5's layout read -0.137 ns from unwrap bank 0 into its capture
# registers at 7.5 ns with the SRAM and its registers clocked alike (run 19,
# the baseline by class). The tree gives every SRAM a leaf buffer of its
# own. Each such leaf is fed from the net above its parent buffer, so the
# SRAM's clock pins come one buffer stage, about 0.15 to 0.2 ns at the slow
# corner, before its capture registers' clock. The SRAMs' inputs had over
# 1.2 ns to spare at 7.5 ns (address, data and enables 1.449 ns, the BIST
# bus 1.234 ns), which pays for it; their hold gains as much. A net that
# already drives the kit's eight loads keeps its leaves where they are.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "cts: [$inst getName] has no input"
}

proc clock_loads {net} {
    expr {[llength [$net getITerms]] - 1}
}

proc advance_memory_clocks {} {
    set block [ord::get_db_block]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [string match {u_engine*} [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![string match {*CLK} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set leaf [clock_driver [$iterm getNet]]
            if {$leaf eq "" || [lsearch -exact $leaves $leaf] >= 0} {
                continue
            }
            # A leaf of the SRAM's own: every load on its net is a macro pin
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    error "cts: [$leaf getName] drives [[$load getInst] getName] beside an SRAM"
                }
            }
            lappend leaves $leaf
        }
    }
    # The leaves by parent buffer. A parent whose loads all move is removed,
    # so that no buffer is left driving nothing.
    set parents {}
    foreach leaf $leaves {
        set parent [clock_driver [[clock_input $leaf] getNet]]
        if {$parent eq "" || ![string match {clkbuf*} [$parent getName]]} {
            puts "cts: [$leaf getName] hangs on no tree buffer, left as it is"
            continue
        }
        dict lappend parents [$parent getName] $leaf
    }
    set moved 0
    dict for {name group} $parents {
        set parent [$block findInst $name]
        set below  [[$parent findITerm X] getNet]
        set above  [[clock_input $parent] getNet]
        set empty  [expr {[llength $group] == [clock_loads $below]}]
        set loads  [expr {[clock_loads $above] + [llength $group] - $empty}]
        if {$loads > 8} {
            puts "cts: [$above getName] would drive $loads loads, the leaves of $name left as they are"
            continue
        }
        foreach leaf $group {
            set input [clock_input $leaf]
            $input disconnect
            $input connect $above
            incr moved
            puts "cts: [$leaf getName] fed from [$above getName], ahead of $name"
        }
        if {$empty} {
            [clock_input $parent] disconnect
            odb::dbInst_destroy $parent
            odb::dbNet_destroy $below
            puts "cts: $name removed, since all its loads moved"
        }
    }
    list [llength $leaves] $moved
}

lassign [advance_memory_clocks] leaves moved
puts "SRAM leaf buffers: $leaves, fed one stage earlier: $moved"
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Insertion delay
# ---------------------------------------------------------------------------

# The SoC clocks its own port registers 5.1 ns after the clock pins, so both
# trees reach their port registers between 4.8 and 5.1 ns at the slow corner,
# and clk_core keeps its latest sink by 5.05 ns. A chain of delay cells
# between each clock port and its tree makes up what the tree lacks. Each new
# cell goes next to the port and drives only the one before it. A cell that
# overshoots gives way to a shorter one. Each clock aims below the middle of
# its window by what routing and the slow corner's maximum RC then add to the
# mean: 0.15 to 0.21 ns for clk_core, whose tree is 1.9 ns long, and 0.16 ns
# for clk_cfg, whose tree is 0.9 ns. clk_core's port registers come up to
# 0.04 ns before its mean and its latest sinks 0.07 ns after it, so its
# window for the mean is 4.84 to 4.98 ns. The aims hold while the tree is
# built on the extraction rules' wire values; they are set again after a
# change of floorplan or abstract (runs 07, 14, 15 and 19). In run 19c
# clk_cfg's sinks came 5.021 to 5.064 ns from an aim of 4.87 ns, and in run
# 19g clk_core's port registers 4.792 to 4.845 ns from an aim of 4.72 ns,
# with its latest sink at 4.969 ns, and in run 19h 4.883 to 4.927 ns from
# an aim of 4.75 ns, with ring 1's capture registers up to 5.068 ns. On the
# sign-off's extraction (run 20a), which reads clock nets about 8% lighter
# than the flow's own had, an aim of 4.725 ns gave clk_core's port
# registers 4.729 to 4.831 ns and its latest sink 4.896 ns, and clk_cfg's
# 4.77 ns gave 4.818 to 4.861 ns, so both aims rise by the middle of what
# the window leaves. In run 20b clk_core's 4.835 ns gave 4.853 to 4.970 ns
# and a latest sink at 5.033 ns, and its aim comes down by 25 ps. The
# chains are trimmed to their aims after repair (below).
set target(clk_core) 4.81
set target(clk_cfg)  4.85
set tolerance   0.03
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set chain(clk_core) {}
set chain(clk_cfg)  {}

proc arrival {clock} {
    estimate_parasitics -placement
    mean_clock_arrival $clock slow
}

# Shortens the chain's cells, newest first, until the clock is no longer late
proc shorten {clock} {
    global chain delay_cells target tolerance
    set late [arrival $clock]
    foreach cell [lreverse $chain($clock)] {
        set kind [lsearch -exact $delay_cells [get_property $cell ref_name]]
        while {$late > $target($clock) + $tolerance && $kind < [llength $delay_cells] - 1} {
            incr kind
            unset_dont_touch $cell
            replace_cell $cell [lindex $delay_cells $kind]
            set_dont_touch $cell
            set late [arrival $clock]
        }
    }
    return $late
}

# Adds cells at the port until the clock is no longer early. The repairs
# leave the chain alone.
proc lengthen {clock} {
    global chain delay_cells target tolerance
    set late [arrival $clock]
    while {$late < $target($clock) - $tolerance && [llength $chain($clock)] < 16} {
        set root [get_name [get_nets -of_objects [get_ports $clock]]]
        set cell [insert_buffer -buffer_cell [lindex $delay_cells 0] -net $root \
            -buffer_name ${clock}_delay -net_name ${clock}_delay]
        set_dont_touch $cell
        lappend chain($clock) $cell
        set late [shorten $clock]
    }
    return $late
}

foreach clock {clk_core clk_cfg} {
    set tree [arrival $clock]
    puts [format "%s: tree %.3f ns, mean arrival %.3f ns behind %d delay cells" \
        $clock $tree [lengthen $clock] [llength $chain($clock)]]
}
detailed_placement
estimate_parasitics -placement
report_stage cts built

# The tree and the chains are measured on the extraction rules' wire values,
# which the platform's values replace again for the repairs below. With the
# rules over the repairs, the router led s_axil_awaddr[2] 3.1 mm round the
# band and sign-off read 1.066 ns of slew on it (run 15).
platform_rc $platform $platform/lef/sg13g2_tech.lef

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Hold carries 0.1 ns of margin, which the SRAMs' inputs need at the fast
# corner, and setup 0.1 ns at 7.5 ns.
repair_design
# The port buffers stay: setup repair had taken out 18 of the AXI4-Lite
# inputs' buffers, which the sign-off's electrical check asks for.
repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# Repair resizes the tree, so the chains are set again. A clock that repair
# made late is shortened first, since lengthen only adds cells.
run_hook rosebud_das_cts_chain
foreach clock {clk_core clk_cfg} {
    shorten $clock
    puts [format "%s: mean arrival %.3f ns after repair" $clock [lengthen $clock]]
}

# The chains move in steps of about 0.09 ns, from a buf_1 to nothing, while
# clk_core's mean must land within a window of 0.05 ns: its port registers
# came 0.02 to 0.04 ns after the flow's final mean and its latest sinks 0.21
# to 0.22 ns after it, and the mean rose 0.07 to 0.09 ns from here to the
# end (runs 19c, 19g, 19h and 19i). One chain cell at a time is swapped
# among buffers whose delays differ by about 20 ps, for the mean nearest
# the aim.
set trim_cells {sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

proc trim {clock} {
    global chain trim_cells target
    set best [arrival $clock]
    set improved 1
    while {$improved} {
        set improved 0
        foreach cell $chain($clock) {
            set kept [get_property $cell ref_name]
            if {[lsearch -exact $trim_cells $kept] < 0} {
                continue
            }
            set choice $kept
            foreach kind $trim_cells {
                if {$kind eq $kept} {
                    continue
                }
                unset_dont_touch $cell
                replace_cell $cell $kind
                set_dont_touch $cell
                set late [arrival $clock]
                if {abs($late - $target($clock)) < abs($best - $target($clock)) - 0.002} {
                    set best $late
                    set choice $kind
                    set improved 1
                }
            }
            unset_dont_touch $cell
            replace_cell $cell $choice
            set_dont_touch $cell
        }
    }
    return [arrival $clock]
}

foreach clock {clk_core clk_cfg} {
    puts [format "%s: mean arrival %.3f ns after trimming" $clock [trim $clock]]
}
detailed_placement

# The spare flops are fixed once the tree and hold repair are done with them.
fix_spares 1

estimate_parasitics -placement
report_stage cts
report_clock_latency -include_internal_latency -corner slow
save_stage cts

# ---------------------------------------------------------------------------
# lib.tcl
# Procedures shared by the levels' flows
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

# A setting from the environment, or its default
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# The platform's wire values, with each via's resistance from the technology
# LEF. The platform's values give Via1 to Via4 2 ohms a cut and the top vias
# a tenth of the LEF's too, where the LEF and the sign-off's extraction give
# 20, 4.0 and 2.2 ohms. On those values the flow read the routed top's nets
# at a third to a sixth of the sign-off's resistance, and s_axil_rdata[15]
# at 0.44 ns of slew where the sign-off read 1.105 ns (run 19k).
proc platform_rc {platform lef} {
    uplevel #0 [list source $platform/setRC.tcl]
    set file [open $lef]
    set layer ""
    set cut 0
    set count 0
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && $layer ni {Cont} && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
            incr count
        } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
            set layer ""
            set cut 0
        }
    }
    close $file
    if {$count == 0} {
        error "platform_rc: no via resistance in $lef"
    }
    return $count
}

# Liberty suffixes of the cells and the memories at each corner
set corner_suffixes {
    slow    {slow_1p08V_125C slow_1p08V_125C}
    typical {typ_1p20V_25C   typ_1p20V_25C}
    fast    {fast_1p32V_m40C fast_1p32V_m55C}
}

# Capacitance of each corner against the nominal extraction, as the
# sign-off's corners take IHP's rules (maximum RC slow, minimum RC fast).
# Resistance stays nominal at every corner.
set corner_rc {
    slow    1.12
    typical 1.0
    fast    0.88
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Nominal parasitics of a routed DEF from the open extraction
proc open_extraction {def spef} {
    global lefs rcx_rules
    set ::env(EXTRACT_LEFS) $lefs
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_RULES) $rcx_rules
    set ::env(EXTRACT_SPEF) $spef
    file delete -force $spef
    if {[catch {exec {*}$::env(FLOW_EXTRACTOR) -no_splash -no_init -threads 1 -exit flow/extract.tcl \
                    > [file rootname $spef].log 2>@1} message] || ![file exists $spef]} {
        error "open_extraction: no parasitics from $def, see [file rootname $spef].log"
    }

    # The writer dates its file, which would change the hand-off's sums on
    # every run.
    set file [open $spef]
    set text [read $file]
    close $file
    if {![regsub -line {^\*DATE ".*"$} $text {*DATE ""} text]} {
        error "open_extraction: $spef has no date line"
    }
    set file [open $spef w]
    puts -nonewline $file $text
    close $file
}

# A corner's copy of a nominal SPEF, with the capacitance unit scaled
proc corner_spef {nominal corner output} {
    global corner_rc
    set scale [dict get $corner_rc $corner]
    set file [open $nominal]
    set text [read $file]
    close $file
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
        error "corner_spef: $nominal has no capacitance unit of 1 PF"
    }
    set file [open $output w]
    puts -nonewline $file $text
    close $file
}

# The routed stage's parasitics at each corner loaded, as the sign-off
# extracts them, so that each repair reads the corner it repairs for
proc read_corner_parasitics {def nominal} {
    global corners
    open_extraction $def $nominal
    foreach corner $corners {
        set spef [file rootname $nominal]_$corner.spef
        corner_spef $nominal $corner $spef
        read_spef -corner $corner $spef
    }
}

# ---------------------------------------------------------------------------
# Databases
# ---------------------------------------------------------------------------

proc stage_path {stage suffix} {
    global build stages
    set number [expr {[lsearch -exact $stages $stage] + 2}]
    return $build/${number}_$stage.$suffix
}

# The database of a stage, with the constraints read afresh. After the tree
# they count the port budgets from its mean arrival.
proc load_stage {stage {clock_tree_built 0}} {
    global sdc signal_min signal_max
    read_db [stage_path $stage odb]
    set_routing_layers -signal $signal_min-$signal_max
    set ::clock_tree_built $clock_tree_built
    read_sdc $sdc
    if {$clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# The database, and a DEF for tools that can't read it.
proc save_stage {stage} {
    write_db [stage_path $stage odb]
    write_def [stage_path $stage def]
}

# A tool's own commands for a stage, kept apart from the flow.
proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# The register that a memory's read data land in, moved to the output pin
# that feeds it, in the first two rows beyond the halo. A read takes most of
# the period at the slow corner, so that wire must stay short. Returns the
# registers, which detailed placement legalizes afterwards.
proc place_capture_registers {macros halo} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set row   [[lindex [$block getRows] 0] getSite]
    set step  [$row getHeight]
    set moved {}
    foreach macro $macros {
        set box  [$macro getBBox]
        set down [expr {[$macro getOrient] in {R0 MY}}]
        set captures {}
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            set loads {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads $load
                }
            }
            if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
                continue
            }
            lassign [lrange [$iterm getAvgXY] end-1 end] x y
            lappend captures [list $x [[lindex $loads 0] getInst]]
        }
        set index 0
        foreach item [lsort -integer -index 0 $captures] {
            lassign $item x flop
            set width [[$flop getMaster] getWidth]
            set lane  [expr {$index % 2}]
            if {$down} {
                set y [expr {[$box yMin] - round($halo * $dbu) - ($lane + 1) * $step}]
            } else {
                set y [expr {[$box yMax] + round($halo * $dbu) + $lane * $step}]
            }
            $flop setLocation [expr {$x - $width / 2}] $y
            lappend moved $flop
            incr index
        }
    }
    return $moved
}

# An antenna diode beside the first gate of every input port, on the port's
# net. A block's abstract carries no gate area, so the level above can't see
# how much metal its wires add to these gates. Returns the diodes.
proc protect_inputs {diode} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode]
    set added  {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set gates {}
        set protected 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getMaster] eq $master} {
                set protected 1
            } elseif {[$iterm isInputSignal]} {
                lappend gates $iterm
            }
        }
        if {$protected} {
            continue
        }
        foreach iterm $gates {
            set gate [$iterm getInst]
            set name "antenna_[$gate getName]_[[$iterm getMTerm] getName]"
            regsub -all {[^A-Za-z0-9_]} $name _ name
            set cell [odb::dbInst_create $block $master $name]
            [$cell findITerm A] connect $net
            lassign [$gate getLocation] x y
            $cell setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
            $cell setPlacementStatus PLACED
            lappend added $cell
        }
    }
    return $added
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

# Timing and design rules of a stage, or of a step within it
proc report_stage {stage {step ""}} {
    set file [stage_path $stage [expr {$step eq "" ? "rpt" : "$step.rpt"}]]
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $file
    report_checks -path_delay min -group_path_count 5 -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_tns -digits 3 >> $file
    report_wns -digits 3 >> $file
    report_worst_slack -min -digits 3 >> $file
    report_design_area >> $file
    puts [format "%s: setup wns %.3f tns %.3f, hold wns %.3f" [string trim "$stage $step"] \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# Figures of a routed stage that CI holds to the list of pending misses,
# one line each: check, item and value
proc write_checks {stage} {
    set block [ord::get_db_block]

    set violations 0
    set report [stage_path $stage drc.rpt]
    if {[file exists $report]} {
        set file [open $report]
        set violations [regexp -all -line {^\s*violation type} [read $file]]
        close $file
    }

    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            incr unrouted
        }
    }

    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr unconnected
            }
        }
    }

    set antennas [check_antennas]

    set file [open [stage_path $stage checks] w]
    puts $file [format "%-8s %-12s %s" slack setup      [format %.3f [worst_slack -max]]]
    puts $file [format "%-8s %-12s %s" slack setup_tns  [format %.3f [total_negative_slack -max]]]
    puts $file [format "%-8s %-12s %s" slack hold       [format %.3f [worst_slack -min]]]
    puts $file [format "%-8s %-12s %s" slack hold_tns   [format %.3f [total_negative_slack -min]]]
    puts $file [format "%-8s %-12s %s" routing violations $violations]
    puts $file [format "%-8s %-12s %s" routing unrouted   $unrouted]
    puts $file [format "%-8s %-12s %s" antenna nets        $antennas]
    puts $file [format "%-8s %-12s %s" grid    unconnected $unconnected]
    close $file
}

# ---------------------------------------------------------------------------
# Tie trees
# ---------------------------------------------------------------------------

# Removes every buffer and inverter that a tie cell drives, directly or
# through others, and gives each pin that such a tree fed a tie cell of its
# own, of the value that the tree gave it, at the pin's cell. Every tie net
# is then under dont_touch. Returns the cells removed, the cells added and
# the tie nets held. The new cells need detailed placement.
proc flatten_tie_trees {high high_pin low low_pin} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set master(1) [$db findMaster $high]
    set master(0) [$db findMaster $low]
    set port(1) $high_pin
    set port(0) $low_pin
    set removed 0
    set added 0

    # Leaf pins of each tree with their values, and the tree's cells
    set leaves {}
    set doomed {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {$name ni [list $high $low]} {
            continue
        }
        set value [expr {$name eq $high}]
        set stack [list [list [[$inst findITerm $port($value)] getNet] $value]]
        while {[llength $stack]} {
            set stack [lassign $stack item]
            lassign $item net value
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load   [$iterm getInst]
                set kind   [[$load getMaster] getName]
                set to_port 0
                foreach o [$load getITerms] {
                    if {[$o isOutputSignal] && [$o getNet] ne "NULL" && [llength [[$o getNet] getBTerms]]} {
                        set to_port 1
                    }
                }
                if {$to_port && [regexp {^sg13g2_buf_\d+$} $kind]} {
                    # A port's buffer drives the port's wire to the die's
                    # edge, which repair never sizes on a constant net.
                    $load swapMaster [$db findMaster sg13g2_buf_16]
                }
                if {!$to_port && [regexp {^sg13g2_(buf|inv)_\d+$} $kind -> type]} {
                    lappend doomed $load
                    set out [expr {$type eq "inv" ? !$value : $value}]
                    foreach o [$load getITerms] {
                        if {[$o isOutputSignal]} {
                            lappend stack [list [$o getNet] $out]
                        }
                    }
                } else {
                    lappend leaves [list $iterm $value]
                }
            }
        }
    }
    if {[llength $doomed] == 0} {
        set leaves {}
    }

    # Only leaves behind a removed cell are moved to new tie cells
    set gone {}
    foreach inst $doomed {
        dict set gone [$inst getName] 1
    }
    foreach item $leaves {
        lassign $item iterm value
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [[$other getInst] getName]
            }
        }
        if {![dict exists $gone $driver]} {
            continue
        }
        set load [$iterm getInst]
        set name "tie_[$load getName]_[[$iterm getMTerm] getName]"
        regsub -all {[^A-Za-z0-9_]} $name _ name
        set tie [odb::dbInst_create $block $master($value) $name]
        set box [$iterm getBBox]
        $tie setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block "${name}_net"]
        $iterm disconnect
        $iterm connect $tie_net
        [$tie findITerm $port($value)] connect $tie_net
        incr added
    }
    foreach inst $doomed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            $iterm disconnect
            if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }

    # Tie cells left with no load are removed too
    set held 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni [list $high $low]} {
            continue
        }
        set value [expr {[[$inst getMaster] getName] eq $high}]
        set net [[$inst findITerm $port($value)] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
            if {$net ne "NULL"} {
                [$inst findITerm $port($value)] disconnect
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            continue
        }
        $net setDoNotTouch 1
        incr held
    }
    global_connect
    return [list $removed $added $held]
}

# ---------------------------------------------------------------------------
# Macro ties
# ---------------------------------------------------------------------------

# Gives the tied pins of each macro one tie cell per value and per group of
# at most $limit pins, taken in order along the macro's edge, in place of
# the tie cell a pin that the tie repair leaves. A tie output stuck at the
# other value is seen only in the macro's read data, so every tie cell on a
# macro pin is a fault that scan cannot test. The limit is the kit's fanout
# limit. The kept tie moves to the middle of its group's pins and its net
# is held. Returns the tie cells removed and kept.
proc share_macro_ties {high high_pin low low_pin limit} {
    set block [ord::get_db_block]
    set port($high) $high_pin
    set port($low)  $low_pin
    set removed 0
    set kept 0
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach macro $macros {

        # Tied pins of this macro by value, each with its own tie
        set pins($high) {}
        set pins($low)  {}
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
                continue
            }
            foreach other [$net getITerms] {
                set kind [[[$other getInst] getMaster] getName]
                if {[$other isOutputSignal] && $kind in [list $high $low]} {
                    lassign [lrange [$iterm getAvgXY] end-1 end] x y
                    lappend pins($kind) [list [expr {$x + $y}] $iterm [$other getInst]]
                }
            }
        }

        # One tie for each run of pins along the edge
        foreach kind [list $high $low] {
            set ordered [lsort -integer -index 0 $pins($kind)]
            for {set start 0} {$start < [llength $ordered]} {incr start $limit} {
                set group [lrange $ordered $start [expr {$start + $limit - 1}]]
                set tie [lindex $group 0 2]
                set tie_net [[$tie findITerm $port($kind)] getNet]
                $tie_net setDoNotTouch 0
                set sum_x 0
                set sum_y 0
                foreach item [lrange $group 1 end] {
                    lassign $item position iterm other
                    set net [$iterm getNet]
                    $net setDoNotTouch 0
                    $iterm disconnect
                    $iterm connect $tie_net
                    [$other findITerm $port($kind)] disconnect
                    odb::dbNet_destroy $net
                    odb::dbInst_destroy $other
                    incr removed
                }
                foreach item $group {
                    lassign [lrange [[lindex $item 1] getAvgXY] end-1 end] x y
                    incr sum_x $x
                    incr sum_y $y
                }
                set count [llength $group]
                $tie setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
                $tie setPlacementStatus PLACED
                $tie_net setDoNotTouch 1
                incr kept
            }
        }
    }
    return [list $removed $kept]
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# A spare group: the gates that this design uses most, with the and2 and
# nor2b that release 1.2's ECO took, two scan flops of the design's kind,
# and a tie of each value with its output open
set spare_gates {
    sg13g2_inv_1    2
    sg13g2_nand2_1  2
    sg13g2_nor2_1   1
    sg13g2_nor2b_1  1
    sg13g2_and2_1   1
    sg13g2_or2_1    1
    sg13g2_xor2_1   1
    sg13g2_xnor2_1  1
    sg13g2_mux2_1   1
    sg13g2_a21oi_1  1
    sg13g2_a22oi_1  1
    sg13g2_o21ai_1  1
    sg13g2_buf_2    1
}
set spare_flop   sg13g2_sdfrbpq_1
set spare_flops  2
set spare_high   {sg13g2_tiehi L_HI}
set spare_low    {sg13g2_tielo L_LO}
# The kit's fanout limit holds on tie nets too
set spare_fanout 8

# Points along every row, 10 um apart, in database units. Coverage of the
# rows holds for cells that repair and the tree add later, such as port and
# hold buffers.
proc row_points {} {
    set block [ord::get_db_block]
    set step  [expr {10 * [$block getDbUnitsPerMicron]}]
    set points {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
            lappend points [list $x $y]
        }
    }
    return $points
}

# Sites of the spare groups: on a square grid of the given pitch, each at
# the row point nearest to its grid point, then one more at the farthest
# point until every point of every row lies within reach of a site
# (Manhattan, in um)
proc spare_sites {pitch reach} {
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set step  [expr {round($pitch * $dbu)}]
    set limit [expr {round($reach * $dbu)}]
    set points [row_points]

    set best {}
    foreach point $points {
        lassign $point x y
        set column [expr {round(double($x) / $step)}]
        set row    [expr {round(double($y) / $step)}]
        set distance [expr {abs($x - $column * $step) + abs($y - $row * $step)}]
        set key $column,$row
        if {![dict exists $best $key] || $distance < [lindex [dict get $best $key] 0]} {
            dict set best $key [list $distance $x $y]
        }
    }
    set sites {}
    dict for {key value} $best {
        lappend sites [lrange $value 1 2]
    }

    set nearest {}
    foreach point $points {
        lassign $point x y
        set distance 1e12
        foreach site $sites {
            lassign $site site_x site_y
            set distance [expr {min($distance, abs($x - $site_x) + abs($y - $site_y))}]
        }
        lappend nearest $distance
    }
    while {1} {
        set worst 0
        set index -1
        foreach distance $nearest position [lsearch -all $nearest *] {
            if {$distance > $worst} {
                set worst $distance
                set index $position
            }
        }
        if {$worst <= $limit} {
            break
        }
        lassign [lindex $points $index] site_x site_y
        lappend sites [list $site_x $site_y]
        set updated {}
        foreach point $points distance $nearest {
            lassign $point x y
            lappend updated [expr {min($distance, abs($x - $site_x) + abs($y - $site_y))}]
        }
        set nearest $updated
    }
    return $sites
}

# The net at the root of a clock pin's tree: through clock gates, buffers
# and inverters back to a port
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return $net
        }
        set driver "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set input "NULL"
        foreach pin {CLK A} {
            if {[$driver findITerm $pin] ne "NULL"} {
                set input [$driver findITerm $pin]
                break
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return "NULL"
}

# The spare flops of each site, before the scan stitch takes them into the
# chains. Each is clocked by the root of the nearest design flop's clock,
# free-running, and its scan enable joins the port's net. Data and clear
# stay open until the ties are added with the gates. Returns the flops.
proc add_spare_flops {sites enable} {
    global spare_flop spare_flops
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $spare_flop]
    set enable_net [[$block findBTerm $enable] getNet]

    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $spare_flop} {
            lassign [$inst getLocation] x y
            lappend flops [list $x $y $inst]
        }
    }

    set added {}
    set group 0
    foreach site $sites {
        lassign $site x y
        set root "NULL"
        set distance 1e12
        foreach flop $flops {
            lassign $flop flop_x flop_y inst
            set gap [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$gap < $distance} {
                set found [clock_root [$inst findITerm CLK]]
                if {$found ne "NULL"} {
                    set root $found
                    set distance $gap
                }
            }
        }
        if {$root eq "NULL"} {
            error "add_spare_flops: no clocked flop near site $group"
        }
        for {set index 0} {$index < $spare_flops} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${group}_flop_$index]
            [$inst findITerm CLK] connect $root
            [$inst findITerm SCE] connect $enable_net
            $inst setLocation [expr {$x + $index * [$master getWidth]}] $y
            $inst setPlacementStatus PLACED
            lappend added $inst
        }
        incr group
    }
    return $added
}

# The spare gates and ties of each site, after the flow's tie clean-up. The
# gates' inputs and the flops' data pins are tied low, eight pins to a tie,
# and the flops' clears high. The gates, the ties and the tie nets go under
# dont_touch. Returns the new cells, which detailed placement legalizes.
proc add_spare_gates {sites} {
    global spare_gates spare_high spare_low spare_fanout
    set block [ord::get_db_block]
    set db    [ord::get_db]
    lassign $spare_high high high_pin
    lassign $spare_low  low  low_pin

    set added {}
    set group 0
    foreach site $sites {
        lassign $site x y
        set cells {}
        dict for {kind count} $spare_gates {
            regsub {^sg13g2_} $kind {} short
            for {set index 0} {$index < $count} {incr index} {
                lappend cells [odb::dbInst_create $block [$db findMaster $kind] spare_${group}_${short}_$index]
            }
        }
        lappend cells [odb::dbInst_create $block [$db findMaster $high] spare_${group}_tiehi]
        lappend cells [odb::dbInst_create $block [$db findMaster $low]  spare_${group}_tielo]

        # Tied pins
        set low_pins {}
        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend low_pins $iterm
                }
            }
        }
        set clear_pins {}
        for {set index 0} {1} {incr index} {
            set flop [$block findInst spare_${group}_flop_$index]
            if {$flop eq "NULL"} {
                break
            }
            lappend low_pins   [$flop findITerm D]
            lappend clear_pins [$flop findITerm RESET_B]
        }
        set ties {}
        for {set start 0} {$start < [llength $low_pins]} {incr start $spare_fanout} {
            set number [expr {$start / $spare_fanout}]
            set tie [odb::dbInst_create $block [$db findMaster $low] spare_${group}_low_$number]
            set net [odb::dbNet_create $block spare_${group}_low_${number}_net]
            [$tie findITerm $low_pin] connect $net
            foreach iterm [lrange $low_pins $start [expr {$start + $spare_fanout - 1}]] {
                $iterm connect $net
            }
            lappend ties $tie
        }
        set tie [odb::dbInst_create $block [$db findMaster $high] spare_${group}_high]
        set net [odb::dbNet_create $block spare_${group}_high_net]
        [$tie findITerm $high_pin] connect $net
        foreach iterm $clear_pins {
            $iterm connect $net
        }
        lappend ties $tie

        # Rows of 24 um or less, stacked on the site, so that every cell
        # of the group stays close to it
        set wrap   [expr {24 * [$block getDbUnitsPerMicron]}]
        set height [[[lindex $cells 0] getMaster] getHeight]
        set line 1
        set next $wrap
        foreach inst [concat $cells $ties] {
            set width [[$inst getMaster] getWidth]
            if {$next + $width > $wrap} {
                set next 0
                set offset [expr {($line % 2 ? 1 : -1) * ($line / 2) * $height}]
                incr line
            }
            $inst setLocation [expr {$x - $wrap / 2 + $next}] [expr {$y + $offset}]
            $inst setPlacementStatus PLACED
            incr next $width
            $inst setDoNotTouch 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [string match spare_* [$net getName]]} {
                    $net setDoNotTouch 1
                }
            }
            lappend added $inst
        }
        incr group
    }
    global_connect
    return $added
}

# Spare cells held where detailed placement left them, and the flops under
# dont_touch once the tree and hold repair are done with them
proc fix_spares {{flops 0}} {
    global spare_flop
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} {
            continue
        }
        if {[[$inst getMaster] getName] eq $spare_flop} {
            if {!$flops} {
                continue
            }
            $inst setDoNotTouch 1
        }
        $inst setPlacementStatus FIRM
    }
}

# Each tie cell that feeds a pin of the revision register's gates keeps its
# place and net, and gets a tie of the other value beside it, so that a
# metal-only change can set the bit either way. Returns the ties kept.
proc keep_revision_ties {pattern} {
    global spare_high spare_low
    set block [ord::get_db_block]
    set db    [ord::get_db]
    lassign $spare_high high high_pin
    lassign $spare_low  low  low_pin

    set kept {}
    foreach inst [$block getInsts] {
        set kind [[$inst getMaster] getName]
        if {$kind ni [list $high $low]} {
            continue
        }
        set net [[$inst findITerm [expr {$kind eq $high ? $high_pin : $low_pin}]] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || ![string match $pattern [[[lindex $loads 0] getInst] getName]]} {
            continue
        }
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
        set other [expr {$kind eq $high ? $low : $high}]
        set twin [odb::dbInst_create $block [$db findMaster $other] spare_revision_[llength $kept]]
        lassign [$inst getLocation] x y
        $twin setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
        $twin setPlacementStatus PLACED
        $twin setDoNotTouch 1
        lappend kept $inst
    }
    global_connect
    return $kept
}

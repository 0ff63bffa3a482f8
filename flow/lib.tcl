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

# Liberty suffixes of the cells and the memories at each corner
set corner_suffixes {
    slow    {slow_1p08V_125C slow_1p08V_125C}
    typical {typ_1p20V_25C   typ_1p20V_25C}
    fast    {fast_1p32V_m40C fast_1p32V_m55C}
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

# ---------------------------------------------------------------------------
# metal.tcl
# Steps of a metal-only ECO on a routed level
# ---------------------------------------------------------------------------

# The change may only reconnect pins of cells that stand where they are:
# spares, ties and the design's gates. It adds, removes, moves and resizes
# nothing, and leaves fill alone, so the base layers stay as drawn.

# ---------------------------------------------------------------------------
# Start
# ---------------------------------------------------------------------------

# The release's routed database, with the guides of every net kept for an
# incremental route
proc eco_open {} {
    global sdc signal_min signal_max
    read_db $::env(ECO_START)
    set_routing_layers -signal $signal_min-$signal_max -clock Metal3-$signal_max
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_global_routing_layer_adjustment $signal_min-$signal_max 0.3
    global_route -start_incremental

    set ::eco_nets    {}
    set ::eco_held    {}
    set ::eco_cells   [llength [[ord::get_db_block] getInsts]]
    set ::eco_report  [open [file join $::build eco_change.rpt] w]
}

proc eco_note {text} {
    puts $::eco_report $text
    puts "eco: $text"
}

# ---------------------------------------------------------------------------
# Reconnection
# ---------------------------------------------------------------------------

# Lifts dont_touch from a cell or net for the edit, and notes it so that
# eco_restore sets it again
proc eco_lift {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::eco_held $object
    }
}

proc eco_touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::eco_nets $net] < 0} {
        lappend ::eco_nets $net
    }
}

# Moves a pin from its net to another, or off every net with NULL
proc eco_connect {iterm net} {
    set inst [$iterm getInst]
    set old  [$iterm getNet]
    eco_lift $inst
    foreach touched [list $old $net] {
        if {$touched ne "NULL"} {
            eco_lift $touched
            eco_touch $touched
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    eco_note [format "%-40s %-6s %s -> %s" [$inst getName] [[$iterm getMTerm] getName] \
        [expr {$old eq "NULL" ? "open" : [$old getName]}] [expr {$net eq "NULL" ? "open" : [$net getName]}]]
}

proc eco_restore {} {
    foreach object $::eco_held {
        $object setDoNotTouch 1
    }
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# The touched nets lose their wires and are routed again. The router clears
# the antennas it finds by changing layers. A diode would be a change of the
# base layers, so a violation that remains after two more passes stops the
# ECO.
proc eco_route {} {
    global signal_min signal_max
    set block [ord::get_db_block]
    set kept {}
    foreach net $::eco_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        # A net that lost every pin goes with its wires
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
            eco_note "net [$net getName] removed, no pin left"
            $net setDoNotTouch 0
            odb::dbNet_destroy $net
        } else {
            lappend kept $net
        }
    }
    set ::eco_nets $kept
    global_route -end_incremental

    set drc [file join $::build eco_drc.rpt]
    set pass 0
    while {1} {
        detailed_route -output_drc $drc -bottom_routing_layer $signal_min -top_routing_layer $signal_max -verbose 1
        set violations 0
        if {[file exists $drc]} {
            set file [open $drc]
            set violations [regexp -all -line {^\s*violation type} [read $file]]
            close $file
        }
        set antennas [check_antennas]
        eco_note "route pass $pass: $violations violations, $antennas antenna nets"
        if {($violations == 0 && $antennas == 0) || $pass == 2} {
            break
        }
        incr pass
    }
    if {$violations != 0 || $antennas != 0} {
        error "eco: the rerouted nets are not clean ($violations violations, $antennas antenna nets)"
    }
    if {[llength [$block getInsts]] != $::eco_cells} {
        error "eco: the cell count changed from $::eco_cells to [llength [$block getInsts]]"
    }
}

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------

# The saved database, its extraction and the netlist and constraints, as the
# flow's last stage writes them. Each touched net's box goes to a report in
# the congestion report's form, for the picture of the change.
proc eco_finish {} {
    global build
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set markers [open [file join $build eco_nets.rpt] w]
    foreach net $::eco_nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set box [$wire getBBox]
        puts $markers [format "%s bbox = (%.2f, %.2f) - (%.2f, %.2f)" [$net getName] \
            [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
            [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    }
    close $markers
    close $::eco_report

    save_stage eco
    read_corner_parasitics [stage_path eco def] $build/final.spef
    corner_spef $build/final.spef typical $build/final_typical.spef
    report_stage eco extracted
    write_checks eco

    write_verilog $build/final.v
    write_sdc $build/final.sdc
    file copy -force [stage_path eco def] $build/final.def
}

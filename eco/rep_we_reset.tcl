# ---------------------------------------------------------------------------
# rep_we_reset.tcl
# Metal-only ECO: core reset onto the replica write strobe
# ---------------------------------------------------------------------------

# The patch gives rep_we_reg the asynchronous clear of rep_re_reg. In the
# release's layout the register is a scan flip-flop whose RESET_B is held
# high by the engine's tie tree, so the change is one pin moved from the tie
# net onto a branch of the reset tree, with no cell added or moved.

source flow/pc_engine/setup.tcl
read_db $::env(ECO_START)
set_routing_layers -signal $signal_min-$signal_max -clock Metal3-$signal_max
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report $build/eco_change.rpt
set file [open $report w]

# ---------------------------------------------------------------------------
# Register and its reset pin
# ---------------------------------------------------------------------------

set register_net [$block findNet rep_we_reg]
set register ""
foreach iterm [$register_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set register [$iterm getInst]
    }
}
if {$register eq ""} {
    error "eco: no register drives rep_we_reg"
}
set reset_pin [$register findITerm RESET_B]
if {$reset_pin eq "NULL"} {
    error "eco: [$register getName] ([[$register getMaster] getName]) has no RESET_B"
}
set tie_net [$reset_pin getNet]

# The source of a net through buffers and inverters: the first cell that is
# neither, or the port, and the number of inversions on the way
proc net_source {net} {
    set inversions 0
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return [list port [[lindex [$net getBTerms] 0] getName] $inversions]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none "" $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            if {$kind eq "inv"} {
                incr inversions
            }
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [list cell $master $inversions]
    }
}

lassign [net_source $tie_net] kind source inversions
if {$kind ne "cell" || $source ne "sg13g2_tiehi" || $inversions % 2 != 0} {
    error "eco: RESET_B of [$register getName] is on [$tie_net getName], which is not held high by a tie cell ($kind $source $inversions)"
}
puts $file "register     [$register getName] ([[$register getMaster] getName])"
puts $file "old net      [$tie_net getName] (sg13g2_tiehi through $inversions inversions)"

# ---------------------------------------------------------------------------
# Reset branch
# ---------------------------------------------------------------------------

# Of the nets that carry rst_core_n uninverted to RESET_B pins, the one with
# a pin nearest the register's, among those with room under the library's
# fanout limit of 8.
lassign [$reset_pin getAvgXY] found x y
set best ""
set best_distance 1e12
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set sinks 0
    set resets 0
    set distance 1e12
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr sinks
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
            incr resets
        }
        lassign [$iterm getAvgXY] found sink_x sink_y
        set distance [expr {min($distance, abs($sink_x - $x) + abs($sink_y - $y))}]
    }
    if {$resets == 0 || $sinks >= 8 || $distance >= $best_distance} {
        continue
    }
    if {[net_source $net] ne [list port rst_core_n 0]} {
        continue
    }
    set best $net
    set best_distance $distance
}
if {$best eq ""} {
    error "eco: no branch of the reset tree with room for one more pin"
}
set units [$block getDbUnitsPerMicron]
puts $file "new net      [$best getName] ([llength [$best getITerms]] pins before, nearest pin [format %.2f [expr {double($best_distance) / $units}]] um away)"

# ---------------------------------------------------------------------------
# Rewiring
# ---------------------------------------------------------------------------

# Both nets lose their wires and take new global and detailed routes. Every
# other net keeps its wires, and no cell moves.
set_global_routing_layer_adjustment $signal_min-$signal_max 0.3
global_route -start_incremental

$reset_pin disconnect
$reset_pin connect $best
foreach net [list $tie_net $best] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt \
    -bottom_routing_layer $signal_min -top_routing_layer $signal_max -verbose 1

set violations 0
if {[file exists $build/eco_drc.rpt]} {
    set drc [open $build/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
}
set antennas [check_antennas]
puts $file "router       $violations violations, $antennas antenna nets"
if {$violations != 0 || $antennas != 0} {
    close $file
    error "eco: the rerouted nets are not clean ($violations violations, $antennas antenna nets)"
}

save_stage eco

# Each rerouted net's box, in the congestion report's form, for the
# picture of the change
set markers [open $build/eco_nets.rpt w]
foreach net [list $tie_net $best] {
    set box [[$net getWire] getBBox]
    puts $markers [format "%s bbox = (%.2f, %.2f) - (%.2f, %.2f)" [$net getName] \
        [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
close $markers

# ---------------------------------------------------------------------------
# Extraction and hand-off
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage eco extracted
write_checks eco

# Recovery and removal at the register's new reset pin
close $file
report_checks -to [get_pins [$register getName]/RESET_B] -path_delay min_max -digits 3 >> $report

extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
write_verilog $build/final.v
write_sdc $build/final.sdc
file copy -force [stage_path eco def] $build/final.def

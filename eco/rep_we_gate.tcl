# ---------------------------------------------------------------------------
# rep_we_gate.tcl
# ECO: replica write strobe gated by reset and enable
# ---------------------------------------------------------------------------

# The patch takes rep_we into rep_we_reg only with rst_core_n high and
# enable low. The register keeps its tie-held RESET_B, since an
# asynchronous clear would drop a write taken at the edge before a reset,
# which the top has then answered OKAY. No gate of the release's netlist can
# carry the logic on metal alone, so an sg13g2_and2_1 (strobe and reset)
# and an sg13g2_nor2b_1 (enable low) take the place of the nearest run of
# fillers, and the rest of the run gets fill again.

source flow/pc_engine/setup.tcl
read_db $::env(ECO_START)
set_routing_layers -signal $signal_min-$signal_max -clock Metal3-$signal_max
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]
set report $build/eco_change.rpt
set file [open $report w]

# ---------------------------------------------------------------------------
# Register and its data pin
# ---------------------------------------------------------------------------

set register ""
foreach iterm [[$block findNet rep_we_reg] getITerms] {
    if {[$iterm isOutputSignal]} {
        set register [$iterm getInst]
    }
}
if {$register eq ""} {
    error "eco: no register drives rep_we_reg"
}
set data_pin [$register findITerm D]
set data_net [$data_pin getNet]
puts $file "register     [$register getName] ([[$register getMaster] getName])"
puts $file "data net     [$data_net getName]"

# The source of a net through buffers and inverters: the port or the first
# other cell, and the number of inversions on the way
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

if {[net_source $data_net] ne [list port rep_we 0]} {
    error "eco: D of [$register getName] is not rep_we through buffers ([net_source $data_net])"
}

# ---------------------------------------------------------------------------
# Reset and enable
# ---------------------------------------------------------------------------

# The net that carries PORT uninverted to a pin nearest (x, y), among those
# with room under the library's fanout limit of 8
proc nearest_branch {port x y} {
    set block [ord::get_db_block]
    set best ""
    set best_distance 1e12
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set sinks 0
        set distance 1e12
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr sinks
            lassign [$iterm getAvgXY] found sink_x sink_y
            set distance [expr {min($distance, abs($sink_x - $x) + abs($sink_y - $y))}]
        }
        if {$sinks == 0 || $sinks >= 8 || $distance >= $best_distance} {
            continue
        }
        if {[net_source $net] ne [list port $port 0]} {
            continue
        }
        set best $net
        set best_distance $distance
    }
    if {$best eq ""} {
        error "eco: no net of $port with room for one more pin"
    }
    return [list $best $best_distance]
}

lassign [$data_pin getAvgXY] found x y
lassign [nearest_branch rst_core_n $x $y] branch branch_distance
lassign [nearest_branch enable $x $y] enable_net enable_distance
foreach {what net distance} [list "reset branch" $branch $branch_distance "enable net  " $enable_net $enable_distance] {
    puts $file "$what [$net getName] ([llength [$net getITerms]] pins before, nearest pin [format %.2f [expr {double($distance) / $units}]] um away)"
}

# ---------------------------------------------------------------------------
# Site of the gates
# ---------------------------------------------------------------------------

# Fillers that abut in a row form a run. The run nearest the register that
# is wide enough gives its first sites to the two gates.
set and_master [$db findMaster sg13g2_and2_1]
set nor_master [$db findMaster sg13g2_nor2b_1]
set width [expr {[$and_master getWidth] + [$nor_master getWidth]}]

set rows {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] filler_x filler_y
        dict lappend rows $filler_y [list $filler_x $inst]
    }
}
lassign [$register getLocation] register_x register_y
set run {}
set run_distance 1e12
dict for {row_y row_fillers} $rows {
    set current {}
    set end ""
    foreach entry [lsort -integer -index 0 $row_fillers] {
        lassign $entry filler_x inst
        if {$end ne "" && $filler_x != $end} {
            set current {}
        }
        lappend current $inst
        set end [expr {$filler_x + [[$inst getMaster] getWidth]}]
        lassign [[lindex $current 0] getLocation] start_x start_y
        if {$end - $start_x >= $width} {
            set distance [expr {abs($start_x - $register_x) + abs($row_y - $register_y)}]
            if {$distance < $run_distance} {
                set run $current
                set run_distance $distance
            }
            set current [lrange $current 1 end]
        }
    }
}
if {$run eq {}} {
    error "eco: no run of fillers [expr {double($width) / $units}] um wide"
}
lassign [[lindex $run 0] getLocation] gate_x gate_y
set orient [[lindex $run 0] getOrient]
puts $file "site         [join [lmap inst $run {$inst getName}] {, }] at ([format %.2f [expr {double($gate_x) / $units}]], [format %.2f [expr {double($gate_y) / $units}]]) $orient, [format %.2f [expr {double($run_distance) / $units}]] um from the register"

# ---------------------------------------------------------------------------
# Gate and rewiring
# ---------------------------------------------------------------------------

# Global routes of every other net stay, and only the three nets of the
# gate are routed again.
set_global_routing_layer_adjustment $signal_min-$signal_max 0.3
global_route -start_incremental

foreach inst $run {
    odb::dbInst_destroy $inst
}
set and_gate [odb::dbInst_create $block $and_master eco_rep_we_reset]
set nor_gate [odb::dbInst_create $block $nor_master eco_rep_we_enable]
set next_x $gate_x
foreach gate [list $and_gate $nor_gate] {
    $gate setOrient $orient
    $gate setLocation $next_x $gate_y
    $gate setPlacementStatus PLACED
    set next_x [expr {$next_x + [[$gate getMaster] getWidth]}]
}

# rep_we and rst_core_n into the AND, its output and enable into the NOR
# with the inverted input
set reset_net [odb::dbNet_create $block eco_rep_we_in_reset]
set gated_net [odb::dbNet_create $block eco_rep_we_gated]
$data_pin disconnect
$data_pin connect $gated_net
[$and_gate findITerm A] connect $data_net
[$and_gate findITerm B] connect $branch
[$and_gate findITerm X] connect $reset_net
[$nor_gate findITerm A] connect $enable_net
[$nor_gate findITerm B_N] connect $reset_net
[$nor_gate findITerm Y] connect $gated_net

filler_placement -prefix ECO_FILL_ $fillers
global_connect
check_placement

foreach net [list $data_net $branch $enable_net] {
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
foreach inst [$block getInsts] {
    if {[string match ECO_FILL_* [$inst getName]]} {
        puts $file "new fill     [$inst getName] ([[$inst getMaster] getName])"
    }
}

save_stage eco

# Each rerouted net's box, in the congestion report's form, for the
# picture of the change
set markers [open $build/eco_nets.rpt w]
foreach net [list $data_net $branch $enable_net $reset_net $gated_net] {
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

# The gates' paths from the strobe, the reset and the enable
close $file
foreach port {rep_we rst_core_n enable} {
    report_checks -from [get_ports $port] -to [get_pins [$register getName]/D] -path_delay min_max -digits 3 >> $report
}

extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
write_verilog $build/final.v
write_sdc $build/final.sdc
file copy -force [stage_path eco def] $build/final.def

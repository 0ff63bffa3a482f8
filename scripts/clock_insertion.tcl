# ---------------------------------------------------------------------------
# clock_insertion.tcl
# Flat clock insertion delay at every register and macro
# ---------------------------------------------------------------------------

source scripts/flat_load.tcl

set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set table  $::env(FLAT_TABLE)

# An empty limit records the figures and judges nothing
set limit  $::env(INSERTION_LIMIT)
set window $::env(INSERTION_WINDOW)

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------

# Clock gates are left out, since their outputs carry the clock on.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set gate 1
        }
    }
    if {!$gate} {
        dict set sinks [get_full_name $pin] register
    }
}
foreach cell [get_cells -hierarchical -filter "is_memory == 1"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            dict set sinks [get_full_name $pin] macro
        }
    }
}

# ---------------------------------------------------------------------------
# Arrival of the rising clock edge
# ---------------------------------------------------------------------------

# The figure is midway between the early and the late arrival, which takes
# the derates of on-chip variation back out of the tree's own delay. The
# late arrival is kept beside it.
set arrivals {}
dict for {name kind} $sinks {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $name]]
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_early rise_late fall_early fall_late]} {
            lassign [expr {$rise_early ne "---" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}] early late
            if {$early ne "---"} {
                dict set arrivals $name [list $clock $kind [expr {($early + $late) / 2}] $late]
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

# The registers and macros that take the ports' data, or launch it, found
# from the paths of each port bit.
set owners {}
dict for {name kind} $sinks {
    dict lappend owners [get_full_name [get_cells -of_objects [get_pins $name]]] $name
}
set inputs  [get_ports {adc_* m_axis_tready s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb*
                        s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser s_axil_awready s_axil_wready
                        s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set ends {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint]
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_property $path startpoint]
}
set port_sinks {}
foreach pin $ends {
    set owner [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $owners $owner]} {
        foreach name [dict get $owners $owner] {
            dict set port_sinks $name 1
        }
    }
}

# ---------------------------------------------------------------------------
# Table and report
# ---------------------------------------------------------------------------

set file [open $table w]
puts $file [join {pin clock kind port insertion_ns late_ns} \t]
dict for {name values} $arrivals {
    lassign $values clock kind middle late
    puts $file [join [list $name $clock $kind [dict exists $port_sinks $name] \
        [format %.3f $middle] [format %.3f $late]] \t]
}
close $file

set failed 0
proc verdict {ok text} {
    global failed limit
    if {$limit eq ""} {
        puts "INFO $text"
    } else {
        puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
        if {!$ok} {
            set failed 1
        }
    }
}

set file [open $report w]
puts $file "clock insertion delay, flat, corner $corner"
puts $file "netlists and $parasitics parasitics of $engine_run and $top_run"
puts $file [format "%-10s %-9s %7s %9s %9s %9s  %s" clock sinks ports min_ns mean_ns max_ns "latest pin"]
foreach clock {clk_core clk_cfg} {
    set rows [lsort -real -index 1 [lmap {name values} $arrivals {
        if {[lindex $values 0] ne $clock} continue
        list $name [lindex $values 2] [dict exists $port_sinks $name]
    }]]
    if {![llength $rows]} {
        verdict 0 "$clock reaches no register at the $corner corner"
        continue
    }
    set times [lmap row $rows {lindex $row 1}]
    set ports [lmap row $rows {if {![lindex $row 2]} continue; lindex $row 1}]
    lassign [lindex $rows end] latest maximum
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $file [format "%-10s %-9d %7d %9.3f %9.3f %9.3f  %s" $clock [llength $rows] [llength $ports] \
        [lindex $times 0] $mean $maximum $latest]

    if {$limit eq ""} {
        verdict 1 [format "%s insertion %.3f to %.3f ns at %s over %d sinks, latest %s" \
            $clock [lindex $times 0] $maximum $corner [llength $rows] $latest]
        set over {}
    } else {
        set over [lmap row $rows {if {[lindex $row 1] <= $limit} continue; set row}]
        verdict [expr {![llength $over]}] [format "%s insertion %.3f to %.3f ns at %s, %d of %d sinks over %s ns, latest %s" \
            $clock [lindex $times 0] $maximum $corner [llength $over] [llength $rows] $limit $latest]
    }
    if {[llength $over]} {
        puts $file "\n$clock: [llength $over] sinks over $limit ns, latest first"
        foreach row [lrange [lreverse $over] 0 49] {
            puts $file [format "  %7.3f  %s" [lindex $row 1] [lindex $row 0]]
        }
    }

    if {![llength $ports]} {
        verdict 0 "$clock: no port register found"
        continue
    }
    set ports [lsort -real $ports]
    if {$limit eq ""} {
        verdict 1 [format "%s port registers %.3f to %.3f ns at %s" $clock [lindex $ports 0] [lindex $ports end] $corner]
        continue
    }
    lassign $window low high
    set outside [llength [lmap time $ports {if {$time >= $low && $time <= $high} continue; set time}]]
    verdict [expr {$outside == 0}] [format "%s port registers %.3f to %.3f ns at %s, %d of %d outside %s to %s ns" \
        $clock [lindex $ports 0] [lindex $ports end] $corner $outside [llength $ports] $low $high]
}
close $file

# The clock path of each clock's latest sink, through both levels
foreach clock {clk_core clk_cfg} {
    set latest ""
    set maximum -1
    dict for {name values} $arrivals {
        if {[lindex $values 0] eq $clock && [lindex $values 2] > $maximum} {
            set latest $name
            set maximum [lindex $values 2]
        }
    }
    if {$latest ne ""} {
        with_output_to_variable text {report_checks -from [get_pins $latest] -path_delay max \
            -format full_clock_expanded -fields {cap slew fanout} -digits 3}
        set file [open $report a]
        puts $file "\nclock path of $clock to $latest\n$text"
        close $file
    }
}
exit $failed

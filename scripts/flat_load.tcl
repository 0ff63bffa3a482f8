# ---------------------------------------------------------------------------
# flat_load.tcl
# Both levels from their sign-off runs, linked flat
# ---------------------------------------------------------------------------

# Each level's netlist and parasitics come from one sign-off run folder,
# which must hold the layout of record. Every fault is listed before the
# session stops.
set parasitics $::env(FLAT_PARASITICS)
set runs [list $::env(FLAT_ENGINE_RUN) $::env(FLAT_ENGINE_RECORD) $::env(FLAT_TOP_RUN) $::env(FLAT_TOP_RECORD)]
set faults {}

proc sha256 {path} {
    lindex [exec sha256sum $path] 0
}

# The sign-off writes the DEF again, which can put a section's lines in
# another order (the top's blockages), so the layouts are compared as their
# lines sorted.
proc layout_sha256 {path} {
    lindex [exec env LC_ALL=C sort -S 200M $path | sha256sum] 0
}

# ---------------------------------------------------------------------------
# Run folders
# ---------------------------------------------------------------------------

foreach {run record} $runs {
    set missing 0
    foreach file [list layout/final.v layout/final.def parasitics/$parasitics.spef report.json] {
        if {![file isfile $run/$file]} {
            lappend faults "$run/$file is missing"
            set missing 1
        }
    }
    if {![file isfile $record]} {
        lappend faults "$record, the layout of record, is missing"
        continue
    }
    if {$missing} {
        continue
    }

    set found [layout_sha256 $run/layout/final.def]
    set layout [layout_sha256 $record]
    if {$found ne $layout} {
        lappend faults [format "%s/layout/final.def is not the layout of record %s (sorted SHA-256 %.16s, record %.16s)" \
            $run $record $found $layout]
    }

    # The report names each input by its path from the project's root.
    set file [open $run/report.json]
    set text [read $file]
    close $file
    if {![regexp {"inputs":\s*\{([^\}]*)\}} $text -> inputs]} {
        lappend faults "$run/report.json has no inputs section"
        continue
    }
    set expected [sha256 $record]
    set recorded ""
    foreach {-> name hash} [regexp -all -inline {"([^"]+)":\s*"([0-9a-f]{64})"} $inputs] {
        if {[file normalize $name] eq [file normalize $record]} {
            set recorded $hash
        }
    }
    if {$recorded eq ""} {
        lappend faults "$run/report.json records no input hash of $record"
    } elseif {$recorded ne $expected} {
        lappend faults [format "%s/report.json records %s with SHA-256 %.16s, not the layout of record's %.16s" \
            $run $record $recorded $expected]
    }
}

if {[llength $faults]} {
    foreach fault $faults {
        puts "FAIL flat inputs $::env(FLAT_MODE) $parasitics: $fault"
    }
    exit 1
}
lassign $runs engine_run - top_run

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# The engine is read as its netlist, never as its abstract, so that its
# instances link to the module and the design is flat. The engines are
# kept as modules (-hier), which read_spef -path needs for the nets that
# leave them by a port.
read_verilog $engine_run/layout/final.v
read_verilog $top_run/layout/final.v
link_design -hier rosebud_das

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------

proc read_parasitics {} {
    global engine_run top_run parasitics
    read_spef $top_run/parasitics/$parasitics.spef
    foreach engine $::env(FLAT_ENGINES) {
        read_spef -path $engine $engine_run/parasitics/$parasitics.spef
    }
}

# The constraints measure the trees when they are read, so the wires come
# first. The SPEF is read again afterwards because set_load in the
# constraints leaves the loaded nets timed wrongly until then.
read_parasitics
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(FLAT_MODE)

# Port budgets count from the mean arrival at the top's own registers, as in
# the top's run, where the engines and the memories are abstracts. While the
# constraints are read, the clock pins of both are left out of the register
# list, since the engines' registers would pull the mean early.
set skipped {}
foreach cell [get_cells -hierarchical -filter "is_memory == 1"] {
    dict set skipped [get_full_name $cell] 1
}
rename all_registers all_registers_flat
proc all_registers {args} {
    set found {}
    foreach pin [all_registers_flat {*}$args] {
        set cell [file dirname [get_full_name $pin]]
        if {[dict exists $::skipped $cell] || [lsearch -exact $::env(FLAT_ENGINES) [lindex [split $cell /] 0]] >= 0} {
            continue
        }
        lappend found $pin
    }
    return $found
}
read_sdc $::env(FLAT_SDC)
foreach clock {clk_core clk_cfg} {
    set reference($clock) [get_full_name [lindex [at_mean_arrival $clock] end]]
}
rename all_registers {}
rename all_registers_flat all_registers

set_propagated_clock [all_clocks]
read_parasitics

# ---------------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------------

# A driver without parasitics passes only where nothing else is on its net:
# the spares' outputs, memory outputs left open and unused input ports.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set counts {}
set section ""
set unloaded 0
set bare {}
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        dict set counts $kind $count
        set section $kind
    } elseif {$section eq "partially unannotated" && [regexp {^\s\s+\S+$} $line]} {
        continue
    } elseif {[regexp {^\s(\S+)$} $line -> name] && $section ne ""} {
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        if {$driver eq ""} {
            lappend bare $name
            continue
        }
        set net [get_nets -quiet -of_objects $driver]
        set others [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
        if {$section eq "unannotated" && $others == 0} {
            incr unloaded
        } else {
            lappend bare $name
        }
    } elseif {[string trim $line] ne ""} {
        puts "FAIL parasitics $::env(FLAT_MODE) $parasitics: unparsed line of report_parasitic_annotation: $line"
        exit 1
    }
}
if {[dict size $counts] != 2 || [dict get $counts unannotated] + [dict get $counts "partially unannotated"] != $unloaded + [llength $bare]} {
    puts "FAIL parasitics $::env(FLAT_MODE) $parasitics: report_parasitic_annotation gave no complete count"
    exit 1
}
if {[llength $bare]} {
    puts [format "FAIL parasitics %s %s: %d loaded nets without parasitics, first %s" \
        $::env(FLAT_MODE) $parasitics [llength $bare] [join [lrange $bare 0 4] ", "]]
    exit 1
}
puts "PASS parasitics $::env(FLAT_MODE) $parasitics: every loaded net annotated, $unloaded drivers without a load"

# ---------------------------------------------------------------------------
# engine_boundary.tcl
# Worst slack through the engines' pins, by pin group
# ---------------------------------------------------------------------------

# BOUNDARY_KIND liberty reads the top's netlist with the engines as their
# timing model, as the top's sign-off does; flat reads both levels'
# netlists and parasitics (scripts/flat_load.tcl).
set kind   $::env(BOUNDARY_KIND)
set side   $::env(BOUNDARY_SIDE)
set corner $::env(FLAT_CORNER)

if {$kind eq "flat"} {
    # The loader uses the name kind for its own loop.
    source scripts/flat_load.tcl
    set kind $::env(BOUNDARY_KIND)
} else {
    foreach lef $::env(FLAT_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(FLAT_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(FLAT_TOP_V)
    link_design rosebud_das

    # Wires first, since the constraints measure the trees when they are
    # read, and again after set_load
    read_spef $::env(FLAT_TOP_SPEF)
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $::env(FLAT_MODE)
    read_sdc $::env(FLAT_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(FLAT_TOP_SPEF)
}

# ---------------------------------------------------------------------------
# Pin groups
# ---------------------------------------------------------------------------

# A group is a bus or a single pin, taken at all four engines. Paths into
# an engine run through its inputs, paths out of it through its outputs.
set groups {}
foreach engine $::env(FLAT_ENGINES) {
    foreach pin [get_pins $engine/*] {
        set name [get_property $pin lib_pin_name]
        if {$name eq ""} {
            set name [file tail [get_full_name $pin]]
        }
        set direction [get_property $pin direction]
        if {$direction ni {input output} || $name eq "clk_core"} {
            continue
        }
        regsub {\[\d+\]$} $name {} group
        dict lappend groups [list $group $direction] $pin
    }
}
if {[dict size $groups] == 0} {
    error "engine_boundary: no pin of $::env(FLAT_ENGINES)"
}

set file [open $::env(BOUNDARY_TABLE) w]
puts $file "kind\tgrade_ns\tcorner\tside\tgroup\tdirection\tslack_ns\tstartpoint\tendpoint"
dict for {key pins} $groups {
    lassign $key group direction
    set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        puts $file [join [list $kind $::env(GRADE_PERIOD) $corner $side $group $direction untimed - -] \t]
        continue
    }
    set path [lindex $paths 0]
    puts $file [join [list $kind $::env(GRADE_PERIOD) $corner $side $group $direction \
        [format %.4f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]] \t]
}
close $file
puts "INFO engine boundary: $kind, grade $::env(GRADE_PERIOD) ns, $corner, $side, [dict size $groups] groups"

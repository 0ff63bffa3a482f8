# ---------------------------------------------------------------------------
# flat_load.tcl
# Both levels' routed netlists, linked flat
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
read_verilog $::env(FLAT_ENGINE_V)
read_verilog $::env(FLAT_TOP_V)
link_design -hier rosebud_das

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------

proc read_parasitics {} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach engine $::env(FLAT_ENGINES) {
        read_spef -path $engine $::env(FLAT_ENGINE_SPEF)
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

# ---------------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis of one level
# ---------------------------------------------------------------------------

set top     $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports [file rootname $netlist]

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The first file sets the units, so the macros' views come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
set_dont_use -quiet $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# The kit bars its clock gate, which the wrappers instantiate.
unset_dont_use $::env(SYNTH_CLOCK_GATE)

# Every register without a reset ties its clear pin high, and layout gives
# each load of a tie cell a cell of its own. Tied pins share no buffers:
# groups of eight behind one buffer left clear pins across the engine on
# one net, with slews up to 1.5 ns at the slow corner against 1 ns.
set_tie_cells -high $::env(SYNTH_TIE_HIGH) -low $::env(SYNTH_TIE_LOW) -group 0

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

# Registers stay as the RTL names them, constant and equal ones too, so that
# the sign-off's register checks and scan see every flop of the source. A
# register may not hold its complement, which equivalence needs.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gates come from the wrappers alone. None is inferred, since an
# inferred gate would have no test enable on scan_mode.
set_clock_gating -off

# ---------------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------------

set options [list -top $top]
foreach box $::env(SYNTH_BLACKBOX) {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)
if {$::env(SYNTH_RESETS) ne ""} {
    set_reset_inputs $::env(SYNTH_RESETS)
}
link_design $top

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates of the wrappers, found by their GCLK pin. One that the RTL
# holds always open would go without this.
set gates [get_cells -of_objects [get_pins -hierarchical */GCLK]]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ---------------------------------------------------------------------------
# Build and write
# ---------------------------------------------------------------------------

# The inner stages guide the equivalence check.
synthesize -stages $::env(SYNTH_STAGES)
write_netlist $netlist
report_results           > $reports.results.rpt
report_checks -path_count 20 > $reports.paths.rpt
report_cell_usage -flat  > $reports.cells.rpt

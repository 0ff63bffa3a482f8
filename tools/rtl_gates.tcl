# ---------------------------------------------------------------------------
# rtl_gates.tcl
# gatesyn generic gates of an RTL tree
# ---------------------------------------------------------------------------

foreach lib $::env(GATES_LIBS) {
    read_liberty $lib
}
set_thread_count $::env(GATES_THREADS)

# Registers as in synthesis
set_register_policy keep
set_keep_registers
set_clock_gating -off

# Sources
set options [list -top $::env(GATES_TOP)]
foreach box $::env(GATES_BLACKBOX) {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(GATES_FILES)
if {$::env(GATES_RESETS) ne ""} {
    set_reset_inputs $::env(GATES_RESETS)
}
link_design $::env(GATES_TOP)

# The design is written as blasted, before the bit stages optimise it, and
# goes no further. eqcheck takes no word cells in a candidate, so this is
# the closest gate form of the text.
synthesize -dump blast=$::env(GATES_OUTPUT) -stop_after blast

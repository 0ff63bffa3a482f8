# ---------------------------------------------------------------------------
# placed_netlist.tcl
# Netlist of a level's placed DEF
# ---------------------------------------------------------------------------

foreach lef $::env(PLACED_LEFS) {
    read_lef $lef
}
read_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)

# ---------------------------------------------------------------------------
# abstract.tcl
# Abstract LEF and netlists of one level
# ---------------------------------------------------------------------------

source flow/$::env(FLOW_LEVEL)/setup.tcl
load_stage eco 1

# No bloat, so that TopMetal1 is obstructed only at the level's own straps
# and the level above keeps the tracks between them. The wires that enter
# the pins are then cut back from them in a copy.
write_abstract_lef -bloat_factor 0 $build/${design}_drawn.lef

# Netlists
# The logic netlist leaves out fill and antenna diodes, which have no
# function. A SPEF read with it names the diodes' pins, which the reader
# drops with their few fF.
file mkdir $build/views
write_verilog -include_pwr_gnd $build/views/${design}_physical.v
write_verilog -remove_cells [concat $fillers $diode] $build/views/$design.v

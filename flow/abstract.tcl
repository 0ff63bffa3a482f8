# ---------------------------------------------------------------------------
# abstract.tcl
# Abstract LEF of one level
# ---------------------------------------------------------------------------

source flow/$::env(FLOW_LEVEL)/setup.tcl
load_stage eco 1

# No bloat, so that TopMetal1 is obstructed only at the level's own straps
# and the level above keeps the tracks between them. The wires that enter
# the pins are then cut back from them in a copy.
write_abstract_lef -bloat_factor 0 $build/${design}_drawn.lef

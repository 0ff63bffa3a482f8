# =============================================================================
# pc_engine_eco.toml         Sign-off of the engine's metal-only ECO trial
# =============================================================================

include = ["signoff/pc_engine.limits.toml", "signoff/pc_engine.feed.toml"]
design  = "designs/pc_engine.json"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/pc_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pc_engine.sdc"]

# Capture: one pulse of the tester's clock with scan_en low and scan_mode
# high, at the tester's 25 MHz like shift, so the functional paths are timed
# with the clock gates open and the resets held off.
[[mode]]
name = "capture"
sdc = ["constraints/pc_engine.sdc"]

[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow"

# -----------------------------------------------------------------------------
# Port budgets beyond the specification's
# -----------------------------------------------------------------------------

# Each mode's entries stand first, since an entry binds its ports by first
# match. In shift the chains' pins get a quarter of the 40 ns shift period.

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 350

[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 350

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

# Own models of the kit's behaviour with the kit's rule on BIST_EN inside,
# since the wrappers and their assertion are gone from the netlists that
# gate simulation runs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/ihp_sram_port.v", "tb/models/ihp_sram_2p.v", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/ihp_sram_port.v", "tb/models/ihp_sram_1p.v", "tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

# -----------------------------------------------------------------------------
# Power workload
# -----------------------------------------------------------------------------

# Engine 0's share of the top's workload run, port for port: back-to-back
# records of 8,192 samples with markers, in blocks 1,536 cycles apart.
# The supplies are fed where the top's TopMetal2 straps join the engine's
# TopMetal1 pins (power.sources, in the included feed file that make
# engine-feed writes from both layouts), not over the whole pins.
[power]
workload = "test=workload"
mode = "func"

# Release 1.3's power recovery: 15% below release 1.2's 41.71 mW, measured
# the same way (the default corner, this workload and mode, these port
# loads and drivers, no macro_mw)
[[goal]]
figure = "power_mw"
max = 35.4

# -----------------------------------------------------------------------------
# Hold margin
# -----------------------------------------------------------------------------

# At least 30 ps of hold at the fast corner in every mode, at each level and
# grade (specification, speed grades), above the limits' zero
[[goal]]
figure = "hold_slack_ns"
min = 0.030

# -----------------------------------------------------------------------------
# Change against release 1.5.1
# -----------------------------------------------------------------------------

# The trial moves one gate of the replica path onto the nearest spare of its
# kind and leaves the old gate as a spare (make eco-engine, eco/replica_gate.tcl).
# Every cell stays where it is with its size, so the base layers are kept.
# The router moves neighbours of the touched nets too.
[frozen]
start  = "build/pc_engine/final.def"
keep   = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "metal-only ECO on release 1.5.1's routed engine"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

# -----------------------------------------------------------------------------
# Built views
# -----------------------------------------------------------------------------

# The netlist is proved against release 1.5.1's synthesis, since the trial
# leaves the function as it was.
[files]
synth = "build/pc_engine/synth.v"
def   = "build/eco/pc_engine/final.def"
gds   = "build/eco/pc_engine/final.gds"

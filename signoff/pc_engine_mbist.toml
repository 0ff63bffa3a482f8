# =============================================================================
# pc_engine_mbist.toml       Power and IR drop of the engine's memory test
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
# Power workload: the memory test
# -----------------------------------------------------------------------------

# The engine bench's mbist run, from the start pulse's edge to busy falling
# (the FIGUREs that the run prints), with the supplies fed as in the
# workload's configuration. This configuration differs from pc_engine.toml
# only in this section, in having no faults and no power goal, and in its
# name; it is run with --only power,ir for the test's power and static drop.
[power]
workload = "test=mbist"
mode = "func"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"

# -----------------------------------------------------------------------------
# Hold margin
# -----------------------------------------------------------------------------

# At least 30 ps of hold at the fast corner in every mode, at each level and
# grade (specification, speed grades), above the limits' zero
[[goal]]
figure = "hold_slack_ns"
min = 0.030

# -----------------------------------------------------------------------------
# Built views
# -----------------------------------------------------------------------------

[files]
synth = "build/pc_engine/synth.v"
def   = "build/pc_engine/final.def"
gds   = "build/pc_engine/final.gds"

# Text views committed under views/, against those that make views builds
[[rebuilt]]
committed = "views/pc_engine/*.lef"
built     = "build/pc_engine/views/*.lef"

[[rebuilt]]
committed = "views/pc_engine/*.lib"
built     = "build/pc_engine/views/*.lib"

[[rebuilt]]
committed = "views/pc_engine/*.sdc"
built     = "build/pc_engine/views/*.sdc"

# Supply feed points, against those that make engine-feed builds
[[rebuilt]]
committed = "signoff/pc_engine.feed.toml"
built     = "build/pc_engine/feed.toml"

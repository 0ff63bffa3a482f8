# =============================================================================
# pc_engine.toml             Sign-off of the pulse-compression engine
# =============================================================================

include = "signoff/pc_engine.limits.toml"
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

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# -----------------------------------------------------------------------------
# Power workload
# -----------------------------------------------------------------------------

# The random run keeps every engine input busy with records of random
# samples, the closest of the engine bench's runs to the top's workload.
[power]
workload = "test=random"
mode = "func"

# -----------------------------------------------------------------------------
# Faults special to the engine
# -----------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/product_sign.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_uncertainty.patch"
fails = "sdc"

# -----------------------------------------------------------------------------
# Built views
# -----------------------------------------------------------------------------

[files]
synth = "build/pc_engine/synth.v"
def   = "build/pc_engine/final.def"
gds   = "build/pc_engine/final.gds"

# Release 1.1's text views, kept under views/release_1.1 since views/pc_engine
# holds those of the ECO'd engine of release 1.2, against those that make
# views builds
[[rebuilt]]
committed = "views/release_1.1/*.lef"
built     = "build/pc_engine/views/*.lef"

[[rebuilt]]
committed = "views/release_1.1/*.lib"
built     = "build/pc_engine/views/*.lib"

[[rebuilt]]
committed = "views/release_1.1/*.sdc"
built     = "build/pc_engine/views/*.sdc"

# =============================================================================
# pc_engine.toml             Sign-off of the pulse-compression engine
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
# Faults special to the engine
# -----------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/product_sign.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_uncertainty.patch"
fails = "sdc"

# The replica strobe taken in reset and while enabled, as in release 1.1,
# which the reset runs must catch
[[fault]]
patch = "tests/faults/replica_reset.patch"
fails = "bench"

# Memory BIST: a faulty copy of a wrapper at one SRAM of each kind, which the
# mbist run must report by its fail bit
[[fault]]
patch = "tests/faults/bist_replica_dout.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bist_product_address.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bist_replica_cell.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bist_delay_dout.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bist_delay_address.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bist_delay_cell.patch"
fails = "bench"

# A functional address pin stuck, which the BIST does not reach on IHP and
# the case runs must catch
[[fault]]
patch = "tests/faults/product_address.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/delay_address.patch"
fails = "bench"

# The kit's rule on BIST_EN broken by the controller, caught by the wrappers'
# assertions and the macro models, and by the models alone
[[fault]]
patch = "tests/faults/bist_enable_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bist_enable_early_models.patch"
fails = "bench"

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

# =============================================================================
# rosebud_das.toml           Sign-off of the Rosebud-DAS top level
# =============================================================================

include = ["signoff/rosebud_das.limits.toml", "signoff/rosebud_das.feed.toml"]
design  = "design.json"

# clk_cfg is divided from clk_core outside the block, with its rising edges
# on every second edge of clk_core, and the SDC times the two together
# (specification section 2.1).
related_clocks = [["clk_cfg", "clk_core"]]

# The routing check's tiles of this die outlast the default time-outs.
patience = 3

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/rosebud_das.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rosebud_das.sdc"]

# Capture: one pulse of the tester's clock with scan_en low and scan_mode
# high, at the tester's 25 MHz like shift, so the functional paths are timed
# with the clock gates open and the resets held off.
[[mode]]
name = "capture"
sdc = ["constraints/rosebud_das.sdc"]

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
# Clock-domain crossings
# -----------------------------------------------------------------------------

# The reset ports are the block's only asynchronous inputs (specification
# section 2.2). Each domain's reset is asserted asynchronously and released
# through two stages; its crossing reset, and the other domain's view of it,
# pass through two-stage synchronizers. The clk_cfg domain uses no register
# with an asynchronous clear, so synthesis removes its first pair of stages.
# scan_mode holds every synchronizer output inactive and the clears off, so
# in shift the entries are for func alone. In capture, scan_en is low and
# each reset port still reaches the first stages of its crossing reset and
# of the other domain's view.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.async_stage1", "u_reset_core.async_stage2"]
modes = ["func"]
reason = "domain reset of clk_core: asynchronous assertion, release through two stages"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.sync_stage1", "u_sync_core_ready.stage1"]
modes = ["func", "capture"]
reason = "crossing reset of clk_core and its two-stage view in clk_cfg"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_reset_cfg.sync_stage1", "u_sync_cfg_ready.stage1"]
modes = ["func", "capture"]
reason = "crossing reset of clk_cfg and its two-stage view in clk_core"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is 0 (interface, AXI4-Lite port)"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words at word addresses; the byte offset within a word is not decoded (interface, register map)"

# -----------------------------------------------------------------------------
# Port budgets beyond the specification's
# -----------------------------------------------------------------------------

# Each mode's entries stand first, since an entry binds its ports by first
# match. In shift the chains' pins get a quarter of the 40 ns shift period,
# and the functional ports keep their func budgets.

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "adc_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["shift", "capture"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
driver = "sg13g2_buf_4"
load_ff = 10

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

# Own models of the kit's behaviour with the kit's rule on BIST_EN inside,
# since gate simulation runs netlists without the wrappers and their
# assertion. The engine's two kinds serve its RTL in the top's runs.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/ihp_sram_port.v", "tb/models/ihp_sram_2p.v", "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/ihp_sram_port.v", "tb/models/ihp_sram_2p.v", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/ihp_sram_port.v", "tb/models/ihp_sram_1p.v", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/ihp_sram_port.v", "tb/models/ihp_sram_1p.v", "tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

# -----------------------------------------------------------------------------
# Engine partition
# -----------------------------------------------------------------------------

# The engine, signed off by pc_engine.toml
[[macro]]
name   = "pc_engine"
lef    = "build/pc_engine/pc_engine.lef"
gds    = "build/pc_engine/final.gds"
lib    = { slow = "build/pc_engine/pc_engine_slow.lib", typical = "build/pc_engine/pc_engine_typical.lib", fast = "build/pc_engine/pc_engine_fast.lib" }
report = "build/signoff/pc_engine/report.json"

# -----------------------------------------------------------------------------
# Power workload
# -----------------------------------------------------------------------------

# The workload run: back-to-back records of 8,192 samples with markers. The
# supplies are fed at the TopMetal2 straps' ends on the west and east edges
# (power.sources, in the included feed file that make feed writes from the
# layout), not over the whole straps, so the drop along the straps counts.
[power]
workload = "test=workload"
mode = "func"

# Release 1.3's power recovery: 15% below release 1.2's 204.3 mW, measured
# the same way (the default corner, this workload and mode, these port
# loads and drivers, no macro_mw, each engine at its own workload run)
[[goal]]
figure = "power_mw"
max = 173.6

# -----------------------------------------------------------------------------
# Faults special to the top
# -----------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/marker_window.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/shift_budget.patch"
fails = "sdc"

# Memory faults of the 2P 512x32 rings and the 1P 512x64 unwrap banks: a
# data-out bit stuck, a BIST address line stuck and one stored bit inverted,
# which the memory test must find, and a functional address pin stuck, which
# the runs of release 1.4 must find

[[fault]]
patch = "tests/faults/bist_ring_dout.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bist_ring_address.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bist_ring_cell.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ring_address.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bist_bank_dout.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bist_bank_address.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bist_bank_cell.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bank_address.patch"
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
synth = "build/rosebud_das/synth.v"
def   = "build/rosebud_das/final.def"
gds   = "build/rosebud_das/final.gds"

# Text views committed under views/, against those that make views builds
[[rebuilt]]
committed = "views/rosebud_das/*.lef"
built     = "build/rosebud_das/views/*.lef"

[[rebuilt]]
committed = "views/rosebud_das/*.lib"
built     = "build/rosebud_das/views/*.lib"

[[rebuilt]]
committed = "views/rosebud_das/*.sdc"
built     = "build/rosebud_das/views/*.sdc"

# Supply feed points, against those that make feed builds from the layout
[[rebuilt]]
committed = "signoff/rosebud_das.feed.toml"
built     = "build/rosebud_das/feed.toml"

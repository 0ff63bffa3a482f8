# =============================================================================
# rosebud_das_eco.toml       Sign-off of the top's metal-only ECO trial
# =============================================================================

include = ["signoff/rosebud_das.limits.toml", "signoff/rosebud_das.feed.toml"]
design  = "build/eco/rosebud_das.json"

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

# The trial sets REVISION from 0x00000105 to 0x00000106 by metal alone
# (make eco-top, eco/revision_bit.tcl): bit 0's gate pin leaves its tie-hi
# for the spare tie-lo beside it, and bit 1's its tie-lo for a spare
# tie-hi. eco/rosebud_das.patch makes the same change in copies of the RTL
# and the bench, which this configuration reads. Every cell stays
# where it is with its size, so the base layers are kept. The router moves
# neighbours of the touched nets too.
[frozen]
start  = "build/rosebud_das/final.def"
keep   = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "metal-only ECO on release 1.5.1's routed top"

# The sign-off's netlist holds a cell only while one of its signal pins is
# on a net, so each spare tie that takes a bit counts as added and each tie
# left open counts as removed, two of each for two bits, while base_layers
# and placement hold every cell where it stood. Release 1.4's first run of
# its one-bit trial (17d) held both to 0 and failed on them alone.
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 2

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
# Faults special to the trial
# -----------------------------------------------------------------------------

# The trial without its RTL and bench patch: the netlist reads 0x00000106
# against an RTL and a synthesis of 0x00000105.
[[fault]]
patch = "tests/faults/eco_unpatched.patch"
build = "make eco-sources eco-synth"
fails = "equiv"

# -----------------------------------------------------------------------------
# Built views
# -----------------------------------------------------------------------------

# The netlist is proved against the patched RTL's synthesis.
[files]
synth = "build/eco/synth/rosebud_das.v"
def   = "build/eco/rosebud_das/final.def"
gds   = "build/eco/rosebud_das/final.gds"

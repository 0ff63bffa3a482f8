# =============================================================================
# rosebud_das.toml           Sign-off of the Rosebud-DAS top level
# =============================================================================

include = "signoff/rosebud_das.limits.toml"
design  = "design.json"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/rosebud_das.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rosebud_das.sdc"]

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
# match. In shift the chains' pins get a quarter of the 40 ns shift period,
# and the functional ports keep their func budgets.

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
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
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# -----------------------------------------------------------------------------
# Engine partition
# -----------------------------------------------------------------------------

[[macro]]
name = "pc_engine"
lef  = "build/pc_engine/pc_engine.lef"
gds  = "build/pc_engine/final.gds"
lib  = { slow = "build/pc_engine/pc_engine_slow.lib", typical = "build/pc_engine/pc_engine_typical.lib", fast = "build/pc_engine/pc_engine_fast.lib" }

# -----------------------------------------------------------------------------
# Power workload
# -----------------------------------------------------------------------------

# The workload run: back-to-back records of 8,192 samples with markers.
[power]
workload = "test=workload"
mode = "func"

# -----------------------------------------------------------------------------
# Faults special to the top
# -----------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/marker_window.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/shift_budget.patch"
fails = "sdc"

# -----------------------------------------------------------------------------
# Built views
# -----------------------------------------------------------------------------

[files]
synth = "build/rosebud_das/synth.v"
def   = "build/rosebud_das/final.def"
gds   = "build/rosebud_das/final.gds"

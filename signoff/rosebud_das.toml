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

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]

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
# Built views
# -----------------------------------------------------------------------------

[files]
synth = "build/rosebud_das/synth.v"
def   = "build/rosebud_das/final.def"
gds   = "build/rosebud_das/final.gds"

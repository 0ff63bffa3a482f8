# ---------------------------------------------------------------------------
# setup.tcl
# Engine libraries, corners and settings
# ---------------------------------------------------------------------------

source flow/lib.tcl

set design   pc_engine
set build    build/pc_engine
set netlist  build/synth/pc_engine.v
set sdc      constraints/pc_engine.sdc
set stages   {floorplan pdn place cts route eco}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}

define_corners slow fast
foreach {corner cells memories} {
    slow slow_1p08V_125C slow_1p08V_125C
    fast fast_1p32V_m40C fast_1p32V_m55C
} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
    foreach macro $macros {
        read_liberty -corner $corner $sram/lib/${macro}_$memories.lib
    }
}

# ---------------------------------------------------------------------------
# Cells and wires
# ---------------------------------------------------------------------------

# The plain clock gate stays barred, since every gate needs its test enable.
set_dont_use {sg13g2_sighold sg13g2_lgcp_1}

set site       CoreSite
set halo       10.0
set signal_min Metal2
set signal_max Metal5

source $platform/setRC.tcl

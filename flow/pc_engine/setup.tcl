# ---------------------------------------------------------------------------
# setup.tcl
# Engine libraries, corners and settings
# ---------------------------------------------------------------------------

source flow/lib.tcl

set design   pc_engine
set root     [setting FLOW_BUILD build]
set build    $root/pc_engine
set netlist  $root/synth/pc_engine.v
set sdc      constraints/pc_engine.sdc
set stages   {floorplan pdn place cts route eco}

# The layout closes the 133 MHz grade, whose 7.5 ns clk_core also covers the
# 125 MHz grade's 8.0 ns on the same layout (specification, speed grades).
# The constraints read GRADE_PERIOD; views.tcl sets it again for each
# grade's mode constraints.
set ::GRADE_PERIOD [setting FLOW_GRADE_PERIOD 7.5]
file mkdir $build

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach macro $macros {
    lappend lefs $sram/lef/$macro.lef
}
foreach lef $lefs {
    read_lef $lef
}

# The timing views are written one corner a session
set corners [setting FLOW_CORNERS {slow fast}]
define_corners {*}$corners
foreach corner $corners {
    lassign [dict get $corner_suffixes $corner] cells memories
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
    foreach macro $macros {
        read_liberty -corner $corner $sram/lib/${macro}_$memories.lib
    }
}

# ---------------------------------------------------------------------------
# Cells and wires
# ---------------------------------------------------------------------------

# The plain clock gate stays barred, since every gate needs its test enable.
# The kit bars the gate with the test enable as well, which the RTL's
# wrappers instantiate.
set_dont_use {sg13g2_sighold sg13g2_lgcp_1}
unset_dont_use sg13g2_slgcp_1

set site       CoreSite
set halo       10.0
set signal_min Metal2
set signal_max Metal5
set diode      sg13g2_antennanp
set fillers    {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

platform_rc $platform $platform/lef/sg13g2_tech.lef
set rcx_rules $platform/IHP_rcx_patterns.rules

# ---------------------------------------------------------------------------
# picture.tcl
# Picture of a placed layout from its DEF
# ---------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram/lef/RM_IHPSG13_*.lef] {
    read_lef $lef
}
foreach lef [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : {}}] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros with the supply straps, without the signal wires
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible true

# Groups of cells in colours, by instance path
set group 0
foreach pattern $::env(PICTURE_GROUPS) {
    select -type Inst -name $pattern -highlight $group
    incr group
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -resolution 1.0 $::env(PICTURE_PNG)
exit

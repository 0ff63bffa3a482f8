# ---------------------------------------------------------------------------
# picture_routed.tcl
# Picture of a routed layout from its DEF, whole or around given places
# ---------------------------------------------------------------------------
#
# PICTURE_DEF      the routed DEF
# PICTURE_PNG      the picture
# PICTURE_LEFS     LEFs beyond the kit's cells and SRAMs (a partition's abstract)
# PICTURE_MARKERS  optional: a global-route congestion report, whose gcell
#                  edges over capacity are shown as markers
# PICTURE_AREA     optional: x0 y0 x1 y1 in um, or "markers" for the box
#                  around the markers and 40 um more; default the die
# PICTURE_SCALE    optional: um a pixel; default 1
# PICTURE_NETS     optional: nets shown alone, highlighted, over the cells

# The whole script runs under catch, since an error would leave the window
# waiting for input.
if {[catch {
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

# Macros and partitions with their names, signal wires on every routing
# layer, supplies on TopMetal1 and TopMetal2 only
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

if {[info exists ::env(PICTURE_MARKERS)] && $::env(PICTURE_MARKERS) ne ""} {
    if {![file exists $::env(PICTURE_MARKERS)]} {
        error "picture_routed: no report $::env(PICTURE_MARKERS)"
    }
    # Each gcell edge over capacity is outlined by four rulers
    set file [open $::env(PICTURE_MARKERS)]
    set count 0
    set box {}
    foreach line [split [read $file] \n] {
        if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
            foreach {a b c d} [list $x0 $y0 $x1 $y0  $x1 $y0 $x1 $y1  $x1 $y1 $x0 $y1  $x0 $y1 $x0 $y0] {
                gui::add_ruler $a $b $c $d "" "" 0
            }
            incr count
            if {$box eq {}} {
                set box [list $x0 $y0 $x1 $y1]
            }
            lassign $box a b c d
            set box [list [expr {min($a, $x0)}] [expr {min($b, $y0)}] [expr {max($c, $x1)}] [expr {max($d, $y1)}]]
        }
    }
    close $file
    puts "picture_routed: $count gcells marked"
}

if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
    gui::set_display_controls "Nets/*" visible false
    set group 0
    foreach name $::env(PICTURE_NETS) {
        if {[[ord::get_db_block] findNet $name] eq "NULL"} {
            error "picture_routed: no net $name"
        }
        select -type Net -name $name -highlight $group
        incr group
    }
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) eq "markers"} {
    if {![info exists box] || $box eq {}} {
        error "picture_routed: no marker to frame"
    }
    lassign $box a b c d
    set area [list [expr {$a - 40}] [expr {$b - 40}] [expr {$c + 40}] [expr {$d + 40}]]
} elseif {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    set area $::env(PICTURE_AREA)
} else {
    set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}
set resolution [expr {[info exists ::env(PICTURE_SCALE)] ? $::env(PICTURE_SCALE) : 1.0}]
save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
} message]} {
    puts "picture_routed: $message"
    exit 1
}
exit

# ---------------------------------------------------------------------------
# revision_bit.tcl
# Trial ECO: REVISION bits set on metal
# ---------------------------------------------------------------------------

# ECO_BITS names the bits and ECO_VALUES their new values. Each bit's gate
# pin leaves its tie for the spare tie of the other value beside it, and the
# old tie's output is left open, so it becomes the bit's spare in turn.

source flow/rosebud_das/setup.tcl
source eco/metal.tcl
eco_open

set block [ord::get_db_block]
set ties  {sg13g2_tielo L_LO sg13g2_tiehi L_HI}

# ---------------------------------------------------------------------------
# The bit's tie
# ---------------------------------------------------------------------------

# Registers that a net reaches through logic, up to depth levels of cells,
# by their names without the escapes
proc reached_registers {net depth} {
    set found {}
    set nets [list $net]
    for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} {
                    lappend found [string map {\\ ""} [$inst getName]]
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $found]
}

proc set_revision_bit {bit value} {
    global block ties

    # Each revision tie drives one pin of the register's gates. The bit is the
    # one whose gate reaches the read data register of that bit.
    set found {}
    foreach inst [$block getInsts] {
        set kind [[$inst getMaster] getName]
        if {![dict exists $ties $kind] || [string match spare_* [$inst getName]]} {
            continue
        }
        set out [$inst findITerm [dict get $ties $kind]]
        set net [$out getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : ""}
        }] {}]
        if {[llength $loads] != 1 || ![string match *u_revision* [[[lindex $loads 0] getInst] getName]]} {
            continue
        }
        set load [lindex $loads 0]
        set gate_out ""
        foreach iterm [[$load getInst] getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate_out [$iterm getNet]
            }
        }
        # Repair buffers put bits 0 and 3 of release 1.5.2's read mux nine
        # cells from their register, where release 1.5.1 had at most eight.
        set registers [reached_registers $gate_out 12]
        if {[lsearch -glob $registers "*rdata\\\[$bit\\\]*"] >= 0} {
            lappend found [list $inst $load]
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] revision ties reach read data bit $bit, one expected"
    }
    lassign [lindex $found 0] tie load
    set kind [[$tie getMaster] getName]
    if {($kind eq "sg13g2_tiehi") == $value} {
        error "eco: revision bit $bit is $value already"
    }
    eco_note "revision bit $bit: [$tie getName] ($kind) into [[$load getInst] getName]/[[$load getMTerm] getName]"

    # The spare tie of the other value nearest to it
    set other [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    lassign [$tie getLocation] x y
    set twin ""
    set twin_distance 1e12
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $other || ![string match spare_revision_* [$inst getName]]} {
            continue
        }
        if {[[$inst findITerm [dict get $ties $other]] getNet] ne "NULL"} {
            continue
        }
        lassign [$inst getLocation] twin_x twin_y
        set distance [expr {abs($twin_x - $x) + abs($twin_y - $y)}]
        if {$distance < $twin_distance} {
            set twin $inst
            set twin_distance $distance
        }
    }
    if {$twin eq ""} {
        error "eco: no free spare $other beside [$tie getName]"
    }
    eco_note [format "spare %s %.1f um away" [$twin getName] [expr {$twin_distance / double([$block getDbUnitsPerMicron])}]]

    # Rewiring
    set net [odb::dbNet_create $block eco_revision_$bit]
    eco_connect [$twin findITerm [dict get $ties $other]] $net
    eco_connect $load $net
    eco_connect [$tie findITerm [dict get $ties $kind]] NULL
    eco_restore
    $net setDoNotTouch 1
}

# ---------------------------------------------------------------------------
# Bits
# ---------------------------------------------------------------------------

if {[llength $::env(ECO_BITS)] != [llength $::env(ECO_VALUES)]} {
    error "eco: ECO_BITS and ECO_VALUES differ in length"
}
foreach bit $::env(ECO_BITS) value $::env(ECO_VALUES) {
    set_revision_bit $bit $value
}

eco_route
eco_finish

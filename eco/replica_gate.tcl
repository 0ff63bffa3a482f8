# ---------------------------------------------------------------------------
# replica_gate.tcl
# Trial ECO: a replica gate rebuilt from a spare
# ---------------------------------------------------------------------------

# One gate of the replica multiply is taken over by the nearest spare of
# its kind, pin for pin, and the old gate is left as a spare, its inputs on
# the ties that the spare gives up and its output open. The function is
# unchanged, so equivalence with the release's synthesis proves the change.

source flow/pc_engine/setup.tcl
source eco/metal.tcl
eco_open

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Free spares by kind
# ---------------------------------------------------------------------------

proc free_spare {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_net [$net getName]])} {
            return 0
        }
    }
    return 1
}

set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_} [$inst getName]] && [free_spare $inst]
        && [[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
        dict lappend spares [[$inst getMaster] getName] $inst
    }
}

# ---------------------------------------------------------------------------
# Gate of the replica path
# ---------------------------------------------------------------------------

# Synthesis names the gates by number, so the replica path's gates are
# found as the drivers of its registers' data pins. The one with the
# nearest free spare of its kind is taken.
set gates {}
foreach inst [$block getInsts] {
    if {![string match u_replica.* [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
    }
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$data getNet] getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [dict exists $spares [[$driver getMaster] getName]]
            && ![$driver isDoNotTouch] && ![string match spare_* [$driver getName]]} {
            lappend gates $driver
        }
    }
}
eco_note "replica register drivers with a spare kind: [llength $gates]"

set best ""
set best_distance 1e12
foreach inst [lsort -unique $gates] {
    set kind [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    foreach spare [dict get $spares $kind] {
        lassign [$spare getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
            set best [list $inst $spare]
            set best_distance $distance
        }
    }
}
if {$best eq ""} {
    error "eco: no gate of the replica path has a free spare of its kind"
}
lassign $best gate spare
eco_note [format "gate %s (%s) taken over by %s, %.1f um away" [$gate getName] \
    [[$gate getMaster] getName] [$spare getName] [expr {$best_distance / double($units)}]]

# ---------------------------------------------------------------------------
# Exchange
# ---------------------------------------------------------------------------

foreach iterm [$gate getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
    }
    set spare_pin [$spare findITerm [[$iterm getMTerm] getName]]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
        eco_connect $iterm NULL
        eco_connect $spare_pin $net
    } else {
        set tie [$spare_pin getNet]
        eco_connect $spare_pin $net
        eco_connect $iterm $tie
    }
}
eco_restore
$gate setDoNotTouch 1

eco_route
eco_finish

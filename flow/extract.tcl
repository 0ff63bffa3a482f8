# ---------------------------------------------------------------------------
# extract.tcl
# Nominal parasitics of a routed DEF
# ---------------------------------------------------------------------------

# Run in the open OpenROAD, whose extraction is the sign-off's. The
# place-and-route tool's own extraction read about 5% more capacitance on
# the same layouts (run record 20), so the hand-off parasitics and the
# repair after routing read this one.
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Cut resistances come from the technology LEF
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] <= 0} {
        error "extract: $layer has no resistance in the technology LEF"
    }
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)

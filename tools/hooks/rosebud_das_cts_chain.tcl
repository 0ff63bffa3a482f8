# ---------------------------------------------------------------------------
# rosebud_das_cts_chain.tcl
# laypnr wire values for the top's chains after repair
# ---------------------------------------------------------------------------

# The repairs ran on the platform's wire values. The chains are set again on
# the extraction rules, on which their aims were measured.
set_extraction_rules_file $rcx_rules

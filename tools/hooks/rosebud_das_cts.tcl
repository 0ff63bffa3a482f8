# ---------------------------------------------------------------------------
# rosebud_das_cts.tcl
# laypnr tree options for the top
# ---------------------------------------------------------------------------

# laypnr spends skew on data paths unless it is bounded. The port registers
# must stay near the mean arrival that the SoC's budgets count from.
lappend cts_options -max_skew 0.25

# The tree and its delay chains are built on wire values from the extraction
# rules. On the platform's wire values the top's registers were balanced to
# 0.13 ns at placement and spread over 0.22 ns once routed and extracted,
# because the long branches gained more delay than the short ones. The flow
# goes back to the platform's values for the repairs.
set_extraction_rules_file $rcx_rules

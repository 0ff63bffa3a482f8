# ---------------------------------------------------------------------------
# rosebud_das_cts.tcl
# laypnr tree options for the top
# ---------------------------------------------------------------------------

# laypnr spends skew on data paths unless it is bounded. The port registers
# must stay near the mean arrival that the SoC's budgets count from.
lappend cts_options -max_skew 0.25

# ---------------------------------------------------------------------------
# pc_engine_cts.tcl
# laypnr tree options for the engine
# ---------------------------------------------------------------------------

# laypnr spends skew on data paths unless it is bounded. The engine's port
# registers must stay near the mean arrival, which the top's budgets assume.
lappend cts_options -max_skew 0.25

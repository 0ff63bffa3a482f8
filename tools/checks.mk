# ---------------------------------------------------------------------------
# checks.mk
# Layout tool calls of the project's own checks
# ---------------------------------------------------------------------------

# $(call layout_script,SCRIPT,LOG): a script that reads its design itself
layout_script = $(LAYPNR) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

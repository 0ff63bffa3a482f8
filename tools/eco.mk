# ---------------------------------------------------------------------------
# eco.mk
# Layout tool calls of the metal-only ECO trials
# ---------------------------------------------------------------------------

# $(call eco_layout,SCRIPT,ROOT,START,LOG): a stage that reads START and
# writes its databases under ROOT
eco_layout = \
    FLOW_HOOKS=tools/hooks FLOW_BUILD='$(2)' ECO_START='$(3)' FLOW_EXTRACTOR='$(OPENROAD)' \
    $(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(4) $(1) > /dev/null 2>&1 \
    || { tail -30 $(4); exit 1; }

# $(call eco_timing_view,LEVEL,CORNER,ROOT,LOG): one corner a session
eco_timing_view = \
    FLOW_HOOKS=tools/hooks FLOW_BUILD='$(3)' FLOW_LEVEL=$(1) FLOW_CORNERS=$(2) \
    $(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(4) flow/views.tcl > /dev/null 2>&1 \
    || { tail -30 $(4); exit 1; }

# $(call eco_mode_view,LEVEL,MODE,CORNERS,ROOT,LOG): one mode a session
eco_mode_view = \
    FLOW_HOOKS=tools/hooks FLOW_BUILD='$(4)' FLOW_LEVEL=$(1) FLOW_MODE=$(2) FLOW_CORNERS='$(3)' \
    $(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(5) flow/views.tcl > /dev/null 2>&1 \
    || { tail -30 $(5); exit 1; }

# $(call eco_abstract,LEVEL,ROOT,LOG)
eco_abstract = \
    FLOW_HOOKS=tools/hooks FLOW_BUILD='$(2)' FLOW_LEVEL=$(1) \
    $(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(3) flow/abstract.tcl > /dev/null 2>&1 \
    || { tail -30 $(3); exit 1; }

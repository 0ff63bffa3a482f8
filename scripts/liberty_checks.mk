# ---------------------------------------------------------------------------
# liberty_checks.mk
# Engine timing model against its layout, engine boundary slack
# ---------------------------------------------------------------------------

.PHONY: check-engine-liberty check-engine-liberty-bad report-engine-boundary

BUILD                    ?= build
PYTHON                   ?= python3
LIBERTY_OUT              := $(BUILD)/checks_liberty

# The engine's sign-off run folder (netlist and corner parasitics) and the
# folder of the Liberty under test
ENGINE_LIBERTY_RUN       ?= $(BUILD)/signoff/pc_engine
ENGINE_LIBERTY_VIEWS     ?= $(BUILD)/pc_engine

# They read the engine's whole run, so they run with the flat checks.
FLAT_CHECKS              += check-engine-liberty check-engine-liberty-bad

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

LIBERTY_CORNERS          := slow fast
LIBERTY_SPEF_slow        := slow_1p08V_125C
LIBERTY_SPEF_fast        := fast_1p32V_m40C

# Libraries as the flat checks pick them (scripts/layout_checks.mk)
LIBERTY_LEFS             = $(IHP_TECH_LEF) $(IHP_CELLS_LEF) $(foreach macro,$(ENGINE_MACROS),$(IHP_SRAM)/lef/$(macro).lef)
liberty_libs             = $(IHP_PLATFORM)/lib/sg13g2_stdcell_$(LAYOUT_CHECK_CELLS_$(1)).lib \
                           $(foreach macro,$(ENGINE_MACROS),$(call layout_check_memory,$(macro),$(LAYOUT_CHECK_MEMORIES_$(1))))

# ---------------------------------------------------------------------------
# Tolerance and reading
# ---------------------------------------------------------------------------

# Timed on the parasitics that the views were written from, the layout
# gives every setup and hold table point within 1.4 ps of the Liberty, and
# every clock to output at a table point within 3 ps. The 0.35 pF design
# load lies between the points 0.0936 and 0.72 pF, where the top reads the
# table linearly: there the latest clock to output of out_data comes up to
# 13.5 ps early (slow corner, 13.3 ps fast; run record 20). Each tolerance
# covers that reproduction and reading, and nothing of the parasitics.
LIBERTY_TOLERANCE        := 0.003
LIBERTY_OUTPUT_TOLERANCE := 0.015
# The top derates the model's clock to output as it derates every cell's
# delay (constraints/rosebud_das.sdc), and takes its checks as they stand.
LIBERTY_DERATE           := 0.95 1.05
# The engine's outputs are sized for 0.35 pF (constraints/pc_engine.sdc).
# Loads beyond it are not compared.
LIBERTY_LOAD             := 0.35

# $(call liberty_corner,CORNER,LIB,NETLIST,SPEF,FOLDER): one corner's
# steps, session and comparison. The verdict lines are shown, or the end of
# the log where there are none.
liberty_corner           = $(call liberty_session,$(strip $(1)),$(strip $(2)),$(strip $(3)),$(strip $(4)),$(strip $(5)))
liberty_session          = \
    { mkdir -p $(5) && rm -f $(5)/$(1)_* && \
      { test -s $(2) || { echo "FAIL engine Liberty: $(2) is missing"; false; }; } && \
      { test -s $(3) || { echo "FAIL engine Liberty: $(3) is missing"; false; }; } && \
      { test -s $(4) || { echo "FAIL engine Liberty: $(4) is missing"; false; }; } && \
      $(PYTHON) scripts/engine_liberty.py steps $(2) --load $(LIBERTY_LOAD) -o $(5)/$(1)_steps.tsv && \
      { LIBERTY_LEFS='$(LIBERTY_LEFS)' LIBERTY_LIBS='$(call liberty_libs,$(1))' LIBERTY_NETLIST=$(3) \
        LIBERTY_SPEF=$(4) LIBERTY_SDC=constraints/pc_engine.sdc LIBERTY_OUT=$(5) \
        LIBERTY_STEPS=$(5)/$(1)_steps.tsv LIBERTY_LAYOUT=$(5)/$(1)_layout.tsv \
        timeout 900 $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/engine_liberty.tcl \
            > $(5)/$(1)_session.log 2>&1 \
        || { grep -E '^(FAIL|Error)' $(5)/$(1)_session.log || tail -20 $(5)/$(1)_session.log; false; }; } && \
      { $(PYTHON) scripts/engine_liberty.py compare $(2) $(5)/$(1)_steps.tsv $(5)/$(1)_layout.tsv --corner $(1) \
            --tolerance $(LIBERTY_TOLERANCE) --output-tolerance $(LIBERTY_OUTPUT_TOLERANCE) \
            --derate $(LIBERTY_DERATE) --load $(LIBERTY_LOAD) --table $(5)/$(1)_points.tsv > $(5)/$(1)_compare.log 2>&1; \
        status=$$?; grep -E '^(PASS|FAIL|INFO|    )' $(5)/$(1)_compare.log || tail -20 $(5)/$(1)_compare.log; \
        test $$status -eq 0; }; }

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

# Both corners run, whatever the first gave. The table of every group's
# worst difference at each corner is build/checks_liberty/groups.tsv.
check-engine-liberty:
	@failed=0; \
	$(foreach corner,$(LIBERTY_CORNERS), \
	    $(call liberty_corner,$(corner),$(ENGINE_LIBERTY_VIEWS)/pc_engine_$(corner).lib, \
	        $(ENGINE_LIBERTY_RUN)/layout/final.v,$(ENGINE_LIBERTY_RUN)/parasitics/$(LIBERTY_SPEF_$(corner)).spef, \
	        $(LIBERTY_OUT)) || failed=1;) \
	$(PYTHON) scripts/engine_liberty.py groups $(foreach corner,$(LIBERTY_CORNERS),$(LIBERTY_OUT)/$(corner)_points.tsv) \
	    --tolerance $(LIBERTY_TOLERANCE) --output-tolerance $(LIBERTY_OUTPUT_TOLERANCE) -o $(LIBERTY_OUT)/groups.tsv || failed=1; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Spoiled Liberty
# ---------------------------------------------------------------------------

# A copy of the slow Liberty with in_valid's setup constraint 0.1 ns
# smaller and out_valid's clock to output 0.1 ns earlier. Both copies are
# timed on the slow parasitics that the view was written from, where the
# true Liberty must pass and the spoiled one must fail with each pin named.
LIBERTY_BAD              := $(LIBERTY_OUT)/bad

check-engine-liberty-bad:
	@rm -rf $(LIBERTY_BAD) && mkdir -p $(LIBERTY_BAD)/true $(LIBERTY_BAD)/spoiled
	@$(PYTHON) scripts/engine_liberty.py spoil $(ENGINE_LIBERTY_VIEWS)/pc_engine_slow.lib \
	    --setup in_valid --output out_valid --by 0.1 -o $(LIBERTY_BAD)/pc_engine_slow.lib
	@$(call liberty_corner,slow,$(ENGINE_LIBERTY_VIEWS)/pc_engine_slow.lib,$(ENGINE_LIBERTY_VIEWS)/final.v,$(ENGINE_LIBERTY_VIEWS)/final_slow.spef,$(LIBERTY_BAD)/true) \
	    || { echo "check-engine-liberty-bad: the true Liberty failed on its own parasitics"; exit 1; }
	@if $(call liberty_corner,slow,$(LIBERTY_BAD)/pc_engine_slow.lib,$(ENGINE_LIBERTY_VIEWS)/final.v,$(ENGINE_LIBERTY_VIEWS)/final_slow.spef,$(LIBERTY_BAD)/spoiled); then \
	    echo "check-engine-liberty-bad: the spoiled Liberty passed"; exit 1; fi; \
	failed=0; \
	for pin in in_valid out_valid; do \
	    if grep -q "^FAIL slow  $$pin " $(LIBERTY_BAD)/spoiled/slow_compare.log; then \
	        echo "check-engine-liberty-bad: $$pin refused, as it must be"; \
	    else \
	        echo "check-engine-liberty-bad: $$pin was not refused by its name"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Slack through the engines' pins
# ---------------------------------------------------------------------------

# The top timed as its sign-off times it (engines as their Liberty) beside
# the flat timing of the same paths, at both grades, setup at the slow
# corner and hold at the fast one, from the sign-off's run folders. A
# report: it fails only when a session cannot run.
BOUNDARY_TOP_RUN_125     ?= $(BUILD)/signoff/rosebud_das
BOUNDARY_TOP_RUN_133     ?= $(BUILD)/signoff/rosebud_das_133
BOUNDARY_ENGINE_RUN      ?= $(ENGINE_LIBERTY_RUN)
BOUNDARY_OUT             := $(BUILD)/checks_liberty/boundary
BOUNDARY_TABLE           := $(BUILD)/checks_liberty/engine_boundary.txt
# The run record's copy
BOUNDARY_RECORD          ?= runs/20/engine_boundary.txt
BOUNDARY_SIDE_slow       := max
BOUNDARY_SIDE_fast       := min

# $(call boundary_session,KIND,GRADE,CORNER)
boundary_session         = \
    FLAT_LEFS='$(LAYOUT_CHECK_LEFS) $(ENGINE_LIBERTY_VIEWS)/pc_engine.lef' \
    FLAT_LIBS='$(call layout_check_libs,$(3)) $(if $(filter liberty,$(1)),$(ENGINE_LIBERTY_VIEWS)/pc_engine_$(3).lib)' \
    FLAT_CORNER=$(3) FLAT_MODE=func GRADE_PERIOD=$(FLAT_PERIOD_$(2)) FLAT_ENGINES='$(LAYOUT_CHECK_ENGINES)' \
    FLAT_PARASITICS=$(LIBERTY_SPEF_$(3)) FLAT_ENGINE_RUN=$(BOUNDARY_ENGINE_RUN) \
    FLAT_ENGINE_RECORD=$(LAYOUT_CHECK_ENGINE)/final.def FLAT_TOP_RUN=$(BOUNDARY_TOP_RUN_$(2)) \
    FLAT_TOP_RECORD=$(LAYOUT_CHECK_TOP)/final.def \
    FLAT_ENGINE_V=$(BOUNDARY_ENGINE_RUN)/layout/final.v FLAT_TOP_V=$(BOUNDARY_TOP_RUN_$(2))/layout/final.v \
    FLAT_ENGINE_SPEF=$(BOUNDARY_ENGINE_RUN)/parasitics/$(LIBERTY_SPEF_$(3)).spef \
    FLAT_TOP_SPEF=$(BOUNDARY_TOP_RUN_$(2))/parasitics/$(LIBERTY_SPEF_$(3)).spef FLAT_SDC=$(LAYOUT_CHECK_SDC) \
    BOUNDARY_KIND=$(1) BOUNDARY_SIDE=$(BOUNDARY_SIDE_$(3)) BOUNDARY_TABLE=$(BOUNDARY_OUT)/$(1)_$(2)_$(3).tsv \
    timeout 900 $(if $(filter flat,$(1)),$(call layout_script,scripts/engine_boundary.tcl,$(BOUNDARY_OUT)/$(1)_$(2)_$(3).log), \
        $(OPENROAD) -no_init -no_splash -threads 2 -exit scripts/engine_boundary.tcl > $(BOUNDARY_OUT)/$(1)_$(2)_$(3).log 2>&1) \
    || { echo "FAIL engine boundary: $(1) $(2) $(3) did not run"; tail -5 $(BOUNDARY_OUT)/$(1)_$(2)_$(3).log; false; }

# The flat sessions load both levels as the flat checks do, in the same
# tool (scripts/flat_load.tcl); OpenROAD stops there on a hierarchical port.
# A flat session takes about three minutes, so the two corners of a kind
# run side by side, two threads each.
report-engine-boundary:
	@rm -rf $(BOUNDARY_OUT) && mkdir -p $(BOUNDARY_OUT); failed=0; \
	$(foreach grade,$(FLAT_GRADES),$(foreach kind,flat liberty, \
	    { $(call boundary_session,$(kind),$(grade),slow); } & first=$$!; \
	    { $(call boundary_session,$(kind),$(grade),fast); } || failed=1; \
	    wait $$first || failed=1;)) \
	test $$failed -eq 0 && \
	$(PYTHON) scripts/engine_liberty.py boundary $(BOUNDARY_OUT)/*.tsv -o $(BOUNDARY_TABLE) \
	    --runs '$(BOUNDARY_TOP_RUN_125), $(BOUNDARY_TOP_RUN_133) and $(BOUNDARY_ENGINE_RUN)' && \
	mkdir -p $(dir $(BOUNDARY_RECORD)) && cp $(BOUNDARY_TABLE) $(BOUNDARY_RECORD) && \
	cat $(BOUNDARY_TABLE)

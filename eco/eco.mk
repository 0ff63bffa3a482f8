# ---------------------------------------------------------------------------
# eco.mk
# Engine ECO of release 1.2 and the top with it
# ---------------------------------------------------------------------------

ECO             := $(BUILD)/eco
ECO_PATCHES     := $(sort $(wildcard eco/*.patch))

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

# The release's RTL and testbenches stay frozen. The ECO's changes are
# patches that apply to copies of rtl/ and tb/ under build/eco.
$(ECO)/sources.stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(sort $(wildcard rtl/*.v rtl/*/*.v tb/*.sv))

$(ECO)/sources.done: $(ECO)/sources.stamp
	rm -rf $(ECO)/rtl $(ECO)/tb
	mkdir -p $(ECO)
	cp -r rtl tb $(ECO)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO) < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO)/sources.done

.PHONY: eco-sources

# ---------------------------------------------------------------------------
# Synthesis of the patched engine
# ---------------------------------------------------------------------------

# The sign-off proves the ECO's netlist against this one (equiv) and
# against the patched RTL (rtl). The layout is not built from it.
ECO_ENGINE_RTL   = $(call rtl_files,pc_engine,$(ECO)/rtl/ihp $(ECO)/rtl $(ECO)/rtl/gen)

$(ECO)/synth/pc_engine.stamp: $(ECO)/sources.done FORCE
	@$(STAMP) $@ --text '$(SYNTH_SETTINGS) $(ENGINE_LIBS) $(IHP_TECH_LEF) $(IHP_SETTINGS)' $(ECO_ENGINE_RTL) \
	    constraints/pc_engine.sdc tools/synth.tcl tools/tools.mk

$(ECO)/synth/pc_engine.v: SYNTH_RESETS := rst_core_n
$(ECO)/synth/pc_engine.v: $(ECO)/synth/pc_engine.stamp
	$(call synthesize,pc_engine,$@,$(ECO_ENGINE_RTL),,constraints/pc_engine.sdc,$(ENGINE_LIBS),$(IHP_TECH_LEF),$(IHP_DONT_USE),$(IHP_TIE_HIGH),$(IHP_TIE_LOW),$(IHP_CLOCK_GATE))

eco-synth: $(ECO)/synth/pc_engine.v

.PHONY: eco-synth

include tools/eco.mk
include eco/checks.mk

# ---------------------------------------------------------------------------
# Engine ECO on the routed database
# ---------------------------------------------------------------------------

# The ECO starts from the release's routed engine and writes its database
# and views under build/eco/pc_engine, where the flow's view scripts find
# them with FLOW_BUILD set to build/eco.
ECO_ENGINE      := $(ECO)/pc_engine
ECO_TOP         := $(ECO)/rosebud_das

$(ECO_ENGINE)/eco.stamp: $(ENGINE)/7_eco.odb FORCE
	@$(STAMP) $@ $(ENGINE)/eco.stamp $< eco/rep_we_gate.tcl $(ENGINE_COMMON) tools/eco.mk

$(ECO_ENGINE)/7_eco.odb $(ECO_ENGINE)/final.def $(ECO_ENGINE)/final.v $(ECO_ENGINE)/final.spef \
$(ECO_ENGINE)/final.sdc $(ECO_ENGINE)/eco_change.rpt &: $(ECO_ENGINE)/eco.stamp
	mkdir -p $(ECO_ENGINE)
	$(call eco_layout,eco/rep_we_gate.tcl,$(ECO),$(ENGINE)/7_eco.odb,$(ECO_ENGINE)/eco.log)

eco-layout: $(ECO_ENGINE)/7_eco.odb

# ---------------------------------------------------------------------------
# Views of the ECO'd engine
# ---------------------------------------------------------------------------

$(ECO_ENGINE)/abstract.stamp: $(ECO_ENGINE)/7_eco.odb FORCE
	@$(STAMP) $@ --text '$(ENGINE_COVER)' $(ECO_ENGINE)/eco.stamp $< flow/abstract.tcl scripts/abstract_pins.py

$(ECO_ENGINE)/views.stamp: $(ECO_ENGINE)/7_eco.odb FORCE
	@$(STAMP) $@ $(ECO_ENGINE)/eco.stamp $< $(ECO_ENGINE)/final.spef constraints/pc_engine.sdc flow/views.tcl

$(ECO_ENGINE)/gds.stamp: $(ECO_ENGINE)/7_eco.odb FORCE
	@$(STAMP) $@ $(ECO_ENGINE)/eco.stamp $(ECO_ENGINE)/final.def scripts/gds_merge.py

$(ECO_ENGINE)/pc_engine.lef $(ECO_ENGINE)/views/pc_engine.v $(ECO_ENGINE)/views/pc_engine_physical.v &: $(ECO_ENGINE)/abstract.stamp
	$(call eco_abstract,pc_engine,$(ECO),$(ECO_ENGINE)/abstract.log)
	$(PYTHON) scripts/abstract_pins.py $(ECO_ENGINE)/pc_engine_drawn.lef $(ENGINE_COVER) -o $(ECO_ENGINE)/pc_engine.lef

$(ECO_ENGINE)/pc_engine_%.lib: $(ECO_ENGINE)/views.stamp
	$(call eco_timing_view,pc_engine,$*,$(ECO),$(ECO_ENGINE)/views_$*.log)

$(ECO_ENGINE)/mode_%.sdc: $(ECO_ENGINE)/views.stamp
	$(call eco_mode_view,pc_engine,$*,$(VIEW_CORNERS),$(ECO),$(ECO_ENGINE)/mode_$*.log)

$(ECO_ENGINE)/final.gds: $(ECO_ENGINE)/gds.stamp
	$(KLAYOUT_PYTHON) scripts/gds_merge.py $(ECO_ENGINE)/final.def --top pc_engine $(IHP_LAYERS) \
	    --lef $(ENGINE_LEFS) --gds $(ENGINE_GDS) --allow-empty '$(IHP_EMPTY_CELLS)' -o $@ > $(ECO_ENGINE)/gds.log 2>&1 \
	    || { tail -20 $(ECO_ENGINE)/gds.log; exit 1; }

# The sign-off reads the patched netlist where its configuration names it
$(ECO_ENGINE)/synth.v: $(ECO)/synth/pc_engine.v
	mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Top with the ECO'd engine
# ---------------------------------------------------------------------------

# The top's layout is the release's. Its database and extraction are
# copied beside the ECO'd engine's views, so that its timing views read the
# new engine Liberty and its GDS takes the new engine GDS.
ECO_TOP_COPIES  := 7_eco.odb final.def final.v final.sdc final.spef

$(ECO_TOP)/copies.stamp: $(TOP)/7_eco.odb FORCE
	@$(STAMP) $@ $(TOP)/eco.stamp $(addprefix $(TOP)/,$(ECO_TOP_COPIES))

$(addprefix $(ECO_TOP)/,$(ECO_TOP_COPIES)) &: $(ECO_TOP)/copies.stamp
	mkdir -p $(ECO_TOP)
	cp $(addprefix $(TOP)/,$(ECO_TOP_COPIES)) $(ECO_TOP)/

ECO_TOP_LEFS    := $(filter-out $(ENGINE)/pc_engine.lef,$(TOP_LEFS)) $(ECO_ENGINE)/pc_engine.lef
ECO_TOP_GDS     := $(filter-out $(ENGINE)/final.gds,$(TOP_GDS)) $(ECO_ENGINE)/final.gds

$(ECO_TOP)/abstract.stamp: $(ECO_TOP)/7_eco.odb $(ECO_ENGINE)/pc_engine.lef FORCE
	@$(STAMP) $@ --text '$(TOP_COVER)' $(ECO_TOP)/copies.stamp $(ECO_ENGINE)/pc_engine.lef flow/abstract.tcl scripts/abstract_pins.py

$(ECO_TOP)/views.stamp: $(ECO_TOP)/7_eco.odb $(ECO_ENGINE)/pc_engine.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_ENGINE)/pc_engine_$(corner).lib) FORCE
	@$(STAMP) $@ $(ECO_TOP)/copies.stamp $(filter-out FORCE,$^) $(ECO_TOP)/final.spef constraints/rosebud_das.sdc flow/views.tcl

$(ECO_TOP)/gds.stamp: $(ECO_TOP)/7_eco.odb $(ECO_ENGINE)/final.gds FORCE
	@$(STAMP) $@ $(ECO_TOP)/copies.stamp $(ECO_TOP)/final.def $(ECO_ENGINE)/final.gds scripts/gds_merge.py

$(ECO_TOP)/rosebud_das.lef $(ECO_TOP)/views/rosebud_das.v $(ECO_TOP)/views/rosebud_das_physical.v &: $(ECO_TOP)/abstract.stamp
	$(call eco_abstract,rosebud_das,$(ECO),$(ECO_TOP)/abstract.log)
	$(PYTHON) scripts/abstract_pins.py $(ECO_TOP)/rosebud_das_drawn.lef $(TOP_COVER) -o $(ECO_TOP)/rosebud_das.lef

$(ECO_TOP)/rosebud_das_%.lib: $(ECO_TOP)/views.stamp
	$(call eco_timing_view,rosebud_das,$*,$(ECO),$(ECO_TOP)/views_$*.log)

$(ECO_TOP)/mode_%.sdc: $(ECO_TOP)/views.stamp
	$(call eco_mode_view,rosebud_das,$*,$(VIEW_CORNERS),$(ECO),$(ECO_TOP)/mode_$*.log)

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.stamp
	$(KLAYOUT_PYTHON) scripts/gds_merge.py $(ECO_TOP)/final.def --top rosebud_das $(IHP_LAYERS) \
	    --lef $(ECO_TOP_LEFS) --gds $(ECO_TOP_GDS) --allow-empty '$(IHP_EMPTY_CELLS)' -o $@ > $(ECO_TOP)/gds.log 2>&1 \
	    || { tail -20 $(ECO_TOP)/gds.log; exit 1; }

$(ECO_TOP)/synth.v: $(BUILD)/synth/rosebud_das.v
	mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Hand-off views of release 1.2
# ---------------------------------------------------------------------------

$(eval $(call handoff,pc_engine,$(ECO_ENGINE),eco-views))
$(eval $(call handoff,rosebud_das,$(ECO_TOP),eco-views))

ECO_VIEW_FILES  := $(call view_files,$(ECO_ENGINE),pc_engine) $(call view_files,$(ECO_TOP),rosebud_das)
ECO_MANIFEST    := $(ECO)/views.sha256

$(ECO_MANIFEST): $(ECO_VIEW_FILES)
	cd $(ECO) && sha256sum $(patsubst $(ECO)/%,%,$(ECO_VIEW_FILES)) > $(notdir $@).part
	mv $@.part $@
	@echo "eco: $$(wc -l < $@) views summed in $@"

eco-views: $(ECO_MANIFEST) $(ECO_ENGINE)/synth.v $(ECO_TOP)/synth.v

eco: eco-sources eco-synth eco-views

.PHONY: eco-layout eco-views eco

# ---------------------------------------------------------------------------
# CI steps of the ECO
# ---------------------------------------------------------------------------

# The sign-off configurations of release 1.2 read the patched sources and
# the ECO'd engine's views.
bench-pc_engine_eco bench-rosebud_das: eco-sources
early-rosebud_das: $(foreach corner,$(VIEW_CORNERS),$(ECO_ENGINE)/pc_engine_$(corner).lib)

reports-eco: $(ECO_ENGINE)/7_eco.odb
	$(PYTHON) scripts/check_reports.py pc_engine_eco $(ECO_ENGINE)/7_eco.checks --pending $(PENDING)

equiv-eco: $(ECO_ENGINE)/7_eco.odb $(ECO)/synth/pc_engine.v
	$(call equivalence,pc_engine,$(ECO_ENGINE)/equivalence,$(ECO_ENGINE_RTL),,$(ECO_ENGINE)/final.v,$(ECO)/synth/pc_engine.stages,$(ENGINE_LIBS),clk_core)

.PHONY: reports-eco equiv-eco

# After the ECO, its built text views replace the committed ones
eco-views-commit: $(foreach level,$(VIEW_LEVELS),$(addprefix $(ECO)/$(level)/views/,$(call view_texts,$(level))))
	$(foreach level,$(VIEW_LEVELS),rm -rf views/$(level) && mkdir -p views/$(level) && \
	    cp $(addprefix $(ECO)/$(level)/views/,$(call view_texts,$(level))) views/$(level)/ &&) true
	git status --short views

.PHONY: eco-views-commit

# The engine around the two rerouted nets, each outlined by its box
$(ECO_ENGINE)/change.png: $(ECO_ENGINE)/eco.stamp scripts/picture_routed.tcl | $(ECO_ENGINE)/7_eco.odb
	$(call picture_routed,$(ECO_ENGINE)/final.def,$@,$(ECO_ENGINE)/change_picture.log,,$(ECO_ENGINE)/eco_nets.rpt,markers,0.8,$$(cut -d" " -f1 $(ECO_ENGINE)/eco_nets.rpt))

eco-picture: $(ECO_ENGINE)/change.png

.PHONY: eco-picture

# The engine's supply feed points where the top joins it, committed as the
# ECO's sign-off include and held to the built copy by its rebuilt check
eco-feed-commit: $(ENGINE_FEED)
	cp $< signoff/pc_engine_eco.feed.toml
	git status --short signoff/pc_engine_eco.feed.toml

.PHONY: eco-feed-commit

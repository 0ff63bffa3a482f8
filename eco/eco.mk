# ---------------------------------------------------------------------------
# eco.mk
# Metal-only ECO trials on the routed levels
# ---------------------------------------------------------------------------

# Each trial starts from the release's routed database and reconnects
# spares and ties alone. The release's RTL, benches and flow stay as they
# are: an RTL change is a patch in eco/ that applies to copies of rtl/ and
# tb/ under build/eco, where the trial's sign-off configuration reads them.
# The trials write their databases and views under build/eco and ship
# nothing.

ECO             := $(BUILD)/eco
ECO_PATCHES     := $(sort $(wildcard eco/*.patch))
ECO_ENGINE      := $(ECO)/pc_engine
ECO_TOP         := $(ECO)/rosebud_das

.PHONY: eco eco-sources eco-synth eco-engine eco-top eco-signoff eco-checks eco-checks-pc_engine \
        eco-checks-rosebud_das eco-pictures

eco: eco-engine eco-top

# ---------------------------------------------------------------------------
# Patched sources and their synthesis
# ---------------------------------------------------------------------------

# The design files of the top, one a grade, name the patched copies.
$(ECO)/sources.stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(sort $(wildcard rtl/*.v rtl/*/*.v tb/*.sv)) design.json designs/rosebud_das_133.json

$(ECO)/sources.done $(ECO)/rosebud_das.json $(ECO)/rosebud_das_133.json &: $(ECO)/sources.stamp
	rm -rf $(ECO)/rtl $(ECO)/tb
	mkdir -p $(ECO)
	cp -r rtl tb $(ECO)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO) < $$patch || exit 1; done
	sed -e 's#"rtl/#"$(ECO)/rtl/#g' -e 's#"tb/#"$(ECO)/tb/#g' design.json > $(ECO)/rosebud_das.json
	sed -e 's#"rtl/#"$(ECO)/rtl/#g' -e 's#"tb/#"$(ECO)/tb/#g' designs/rosebud_das_133.json > $(ECO)/rosebud_das_133.json
	touch $(ECO)/sources.done

eco-sources: $(ECO)/sources.done

ECO_TOP_RTL      = $(call rtl_files,rosebud_das,$(ECO)/rtl/ihp $(ECO)/rtl $(ECO)/rtl/gen,pc_engine)

$(ECO)/synth/rosebud_das.stamp: $(ECO)/sources.done FORCE
	@$(STAMP) $@ --text '$(SYNTH_SETTINGS) $(TOP_LIBS) $(IHP_TECH_LEF) $(IHP_SETTINGS)' $(ECO_TOP_RTL) \
	    constraints/rosebud_das.sdc tools/synth.tcl tools/tools.mk

$(ECO)/synth/rosebud_das.v: SYNTH_RESETS := rst_core_n rst_cfg_n
$(ECO)/synth/rosebud_das.v: $(ECO)/synth/rosebud_das.stamp
	$(call synthesize,rosebud_das,$@,$(ECO_TOP_RTL),pc_engine,constraints/rosebud_das.sdc,$(TOP_LIBS),$(IHP_TECH_LEF),$(IHP_DONT_USE),$(IHP_TIE_HIGH),$(IHP_TIE_LOW),$(IHP_CLOCK_GATE))

eco-synth: $(ECO)/synth/rosebud_das.v

include tools/eco.mk

# ---------------------------------------------------------------------------
# Engine: a replica gate taken over by a spare
# ---------------------------------------------------------------------------

$(ECO_ENGINE)/eco.stamp: $(ENGINE)/7_eco.odb FORCE
	@$(STAMP) $@ $(ENGINE)/eco.stamp $< eco/replica_gate.tcl eco/metal.tcl $(ENGINE_COMMON) tools/eco.mk

$(ECO_ENGINE)/7_eco.odb $(ECO_ENGINE)/final.def $(ECO_ENGINE)/final.v $(ECO_ENGINE)/final.spef \
$(foreach corner,$(VIEW_CORNERS),$(ECO_ENGINE)/final_$(corner).spef) \
$(ECO_ENGINE)/final.sdc $(ECO_ENGINE)/eco_change.rpt &: $(ECO_ENGINE)/eco.stamp
	mkdir -p $(ECO_ENGINE)
	$(call eco_layout,eco/replica_gate.tcl,$(ECO),$(ENGINE)/7_eco.odb,$(ECO_ENGINE)/eco.log)

$(ECO_ENGINE)/abstract.stamp: $(ECO_ENGINE)/7_eco.odb FORCE
	@$(STAMP) $@ --text '$(ENGINE_COVER)' $(ECO_ENGINE)/eco.stamp $< flow/abstract.tcl scripts/abstract_pins.py

$(ECO_ENGINE)/views.stamp: $(ECO_ENGINE)/7_eco.odb FORCE
	@$(STAMP) $@ $(ECO_ENGINE)/eco.stamp $< $(foreach corner,$(VIEW_CORNERS),$(ECO_ENGINE)/final_$(corner).spef) constraints/pc_engine.sdc flow/views.tcl

$(ECO_ENGINE)/gds.stamp: $(ECO_ENGINE)/7_eco.odb FORCE
	@$(STAMP) $@ $(ECO_ENGINE)/eco.stamp $(ECO_ENGINE)/final.def scripts/gds_merge.py

$(ECO_ENGINE)/pc_engine.lef $(ECO_ENGINE)/pc_engine_drawn.lef $(ECO_ENGINE)/views/pc_engine.v \
$(ECO_ENGINE)/views/pc_engine_physical.v &: $(ECO_ENGINE)/abstract.stamp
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

$(eval $(call handoff,pc_engine,$(ECO_ENGINE),eco-engine))

eco-engine: $(call view_files,$(ECO_ENGINE),pc_engine)

# ---------------------------------------------------------------------------
# Top: REVISION bit 0 set on metal
# ---------------------------------------------------------------------------

# eco/rosebud_das.patch sets the RTL's revision from 0x0106 to 0x0107 and
# the bench's expected value with it, which the trial's equivalence and
# bench check.
ECO_BITS        := 0
ECO_VALUES      := 1

$(ECO_TOP)/eco.stamp: $(TOP)/7_eco.odb FORCE
	@$(STAMP) $@ --text 'bits $(ECO_BITS) values $(ECO_VALUES)' $(TOP)/eco.stamp $< eco/revision_bit.tcl eco/metal.tcl \
	    $(TOP_COMMON) tools/eco.mk

$(ECO_TOP)/7_eco.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef \
$(foreach corner,$(VIEW_CORNERS),$(ECO_TOP)/final_$(corner).spef) \
$(ECO_TOP)/final.sdc $(ECO_TOP)/eco_change.rpt &: $(ECO_TOP)/eco.stamp
	mkdir -p $(ECO_TOP)
	ECO_BITS='$(ECO_BITS)' ECO_VALUES='$(ECO_VALUES)' \
	    $(call eco_layout,eco/revision_bit.tcl,$(ECO),$(TOP)/7_eco.odb,$(ECO_TOP)/eco.log)

$(ECO_TOP)/abstract.stamp: $(ECO_TOP)/7_eco.odb FORCE
	@$(STAMP) $@ --text '$(TOP_COVER)' $(ECO_TOP)/eco.stamp $< flow/abstract.tcl scripts/abstract_pins.py

$(ECO_TOP)/views.stamp: $(ECO_TOP)/7_eco.odb $(foreach corner,$(VIEW_CORNERS),$(ENGINE)/pc_engine_$(corner).lib) FORCE
	@$(STAMP) $@ $(ECO_TOP)/eco.stamp $(filter-out FORCE,$^) $(foreach corner,$(VIEW_CORNERS),$(ECO_TOP)/final_$(corner).spef) constraints/rosebud_das.sdc flow/views.tcl

$(ECO_TOP)/gds.stamp: $(ECO_TOP)/7_eco.odb $(ENGINE)/final.gds FORCE
	@$(STAMP) $@ $(ECO_TOP)/eco.stamp $(ECO_TOP)/final.def $(ENGINE)/final.gds scripts/gds_merge.py

$(ECO_TOP)/rosebud_das.lef $(ECO_TOP)/rosebud_das_drawn.lef $(ECO_TOP)/views/rosebud_das.v \
$(ECO_TOP)/views/rosebud_das_physical.v &: $(ECO_TOP)/abstract.stamp
	$(call eco_abstract,rosebud_das,$(ECO),$(ECO_TOP)/abstract.log)
	$(PYTHON) scripts/abstract_pins.py $(ECO_TOP)/rosebud_das_drawn.lef $(TOP_COVER) -o $(ECO_TOP)/rosebud_das.lef

$(ECO_TOP)/rosebud_das_%.lib: $(ECO_TOP)/views.stamp
	$(call eco_timing_view,rosebud_das,$*,$(ECO),$(ECO_TOP)/views_$*.log)

$(ECO_TOP)/mode_%.sdc: $(ECO_TOP)/views.stamp
	$(call eco_mode_view,rosebud_das,$*,$(VIEW_CORNERS),$(ECO),$(ECO_TOP)/mode_$*.log)

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.stamp
	$(KLAYOUT_PYTHON) scripts/gds_merge.py $(ECO_TOP)/final.def --top rosebud_das $(IHP_LAYERS) \
	    --lef $(TOP_LEFS) --gds $(TOP_GDS) --allow-empty '$(IHP_EMPTY_CELLS)' -o $@ > $(ECO_TOP)/gds.log 2>&1 \
	    || { tail -20 $(ECO_TOP)/gds.log; exit 1; }

$(eval $(call handoff,rosebud_das,$(ECO_TOP),eco-top))

eco-top: $(call view_files,$(ECO_TOP),rosebud_das) $(ECO)/synth/rosebud_das.v $(ECO)/rosebud_das.json

# ---------------------------------------------------------------------------
# Own checks on the trials' databases
# ---------------------------------------------------------------------------

# The release's own checks, each read on the ECO'd database in place of the
# release's: insertion at every sink and the port registers' window, flat
# timing at the top, scan shift and the tester patterns. The engine's trial
# is read inside the release's top, and the top's around the release's
# engine. The flat checks take the trial's level from the trial's own
# sign-off runs and the other level from its runs of record, so the trials
# are signed off first at both grades, the engine's pair, then the top's.
ECO_CHECKS      := check-insertion check-flat-timing check-scan-pc_engine check-scan-rosebud_das \
                   check-patterns-pc_engine check-patterns-rosebud_das
ECO_RUNS        := build/signoff

# $(call eco_signoff_pair,LEVEL): the trial of LEVEL at both grades, side by side
eco_signoff_pair = \
    $(SIGNOFF) run signoff/$(1)_eco.toml $(SIGNOFF_FLAGS) > $(ECO)/signoff_$(1)_eco.log 2>&1 & first=$$!; \
    $(SIGNOFF) run signoff/$(1)_133_eco.toml $(SIGNOFF_FLAGS) > $(ECO)/signoff_$(1)_133_eco.log 2>&1; second=$$?; \
    wait $$first; first=$$?; \
    grep -h -e '^SIGNOFF' -e '^FAIL' $(ECO)/signoff_$(1)_eco.log $(ECO)/signoff_$(1)_133_eco.log; \
    test $$first -eq 0 && test $$second -eq 0

eco-signoff: eco-engine eco-top
	@$(call eco_signoff_pair,pc_engine)
	@$(call eco_signoff_pair,rosebud_das)

eco-checks: eco-checks-pc_engine eco-checks-rosebud_das

eco-checks-pc_engine: eco-signoff
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) LAYOUT_CHECK_ENGINE=$(ECO_ENGINE) \
	    FLAT_ENGINE_RUN_125=$(ECO_RUNS)/pc_engine_eco FLAT_ENGINE_RUN_133=$(ECO_RUNS)/pc_engine_133_eco \
	    LAYOUT_CHECK_OUT=$(ECO_ENGINE)/checks_layout LAYOUT_CHECK_SCRATCH=$(ECO_ENGINE)/checks_layout/spoiled \
	    SIM_ENGINE_ODB=$(ECO_ENGINE)/7_eco.odb SIM_ENGINE_FINAL=$(ECO_ENGINE)/final.v \
	    SIM_OUT=$(ECO_ENGINE)/checks_sim SIM_SCRATCH=$(ECO_ENGINE)/h_sim

eco-checks-rosebud_das: eco-signoff
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) LAYOUT_CHECK_TOP=$(ECO_TOP) \
	    FLAT_TOP_RUN_125=$(ECO_RUNS)/rosebud_das_eco FLAT_TOP_RUN_133=$(ECO_RUNS)/rosebud_das_133_eco \
	    LAYOUT_CHECK_OUT=$(ECO_TOP)/checks_layout LAYOUT_CHECK_SCRATCH=$(ECO_TOP)/checks_layout/spoiled \
	    SIM_TOP_FINAL=$(ECO_TOP)/final.v SIM_OUT=$(ECO_TOP)/checks_sim SIM_SCRATCH=$(ECO_TOP)/h_sim

# ---------------------------------------------------------------------------
# Pictures of the changes
# ---------------------------------------------------------------------------

# The area around the rerouted nets, each outlined by its box
$(ECO_ENGINE)/change.png: $(ECO_ENGINE)/eco.stamp scripts/picture_routed.tcl | $(ECO_ENGINE)/final.def
	$(call picture_routed,$(ECO_ENGINE)/final.def,$@,$(ECO_ENGINE)/change_picture.log,,$(ECO_ENGINE)/eco_nets.rpt,markers,0.12,$$(cut -d" " -f1 $(ECO_ENGINE)/eco_nets.rpt))

$(ECO_TOP)/change.png: $(ECO_TOP)/eco.stamp scripts/picture_routed.tcl | $(ECO_TOP)/final.def
	$(call picture_routed,$(ECO_TOP)/final.def,$@,$(ECO_TOP)/change_picture.log,$(ENGINE)/pc_engine.lef,$(ECO_TOP)/eco_nets.rpt,markers,0.1,$$(cut -d" " -f1 $(ECO_TOP)/eco_nets.rpt))

eco-pictures: $(ECO_ENGINE)/change.png $(ECO_TOP)/change.png

# ---------------------------------------------------------------------------
# Makefile
# Synthesis, layout, views and CI of Rosebud-DAS
# ---------------------------------------------------------------------------

include tools/tools.mk

SHELL           := /bin/bash
PYTHON          ?= python3
STAMP           := $(PYTHON) scripts/stamp.py
BUILD           ?= build

.PHONY: pictures all model synth synth-pc_engine synth-rosebud_das synth-sky130 counts \
        layout-pc_engine floorplan-pc_engine pdn-pc_engine place-pc_engine cts-pc_engine route-pc_engine \
        eco-pc_engine picture-pc_engine check-pc_engine views-pc_engine clean-pc_engine \
        layout-rosebud_das floorplan-rosebud_das pdn-rosebud_das place-rosebud_das cts-rosebud_das \
        route-rosebud_das eco-rosebud_das picture-rosebud_das check-rosebud_das views-rosebud_das \
        clean-rosebud_das check-bad views views-manifest views-commit check-views-bad feed feed-commit engine-feed engine-feed-commit check-engine-feed-bad own-checks signoff signoff-mbist ci FORCE

all: synth layout-pc_engine layout-rosebud_das

# ---------------------------------------------------------------------------
# Kits
# ---------------------------------------------------------------------------

IHP_PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
IHP_SRAM        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IHP_TECH_LEF    := $(IHP_PLATFORM)/lef/sg13g2_tech.lef
IHP_CELLS_LEF   := $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef
IHP_CELLS_SLOW  := $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IHP_CELLS_GDS   := $(IHP_PLATFORM)/gds/sg13g2_stdcell.gds
IHP_LAYERS      := --tech $(IHP_PLATFORM)/sg13g2.lyt --map $(IHP_PLATFORM)/sg13g2.map
# The memories' leaf cells that hold no shapes
IHP_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# A memory's view from the platform where it has one, as sign-off takes it
ihp_slow         = $(firstword $(wildcard $(IHP_PLATFORM)/lib/$(1)_slow_1p08V_125C.lib \
                                          $(IHP_SRAM)/lib/$(1)_slow_1p08V_125C.lib))
ENGINE_MACROS   := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
TOP_MACROS      := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
                   RM_IHPSG13_1P_512x64_c2_bm_bist
ENGINE_LIBS     := $(IHP_CELLS_SLOW) $(foreach macro,$(ENGINE_MACROS),$(call ihp_slow,$(macro)))
TOP_LIBS        := $(IHP_CELLS_SLOW) $(foreach macro,$(TOP_MACROS),$(call ihp_slow,$(macro)))

# The sky130 memories have typical views alone, so the reference netlist is
# built on the typical cells as well.
SKY_CELLS       := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SKY_SRAM        := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SKY_TECH_LEF    := $(SKY_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef
SKY_LIBS        := $(SKY_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
                   $(SKY_SRAM)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
                   $(SKY_SRAM)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

rtl_files        = $(shell $(PYTHON) scripts/rtl_files.py $(1) $(2) rtl rtl/gen $(if $(3),--blackbox $(3)))
ENGINE_RTL       = $(call rtl_files,pc_engine,rtl/ihp)
TOP_RTL          = $(call rtl_files,rosebud_das,rtl/ihp,pc_engine)
SKY_RTL          = $(call rtl_files,rosebud_das,rtl/sky130)

# ---------------------------------------------------------------------------
# Model and vectors
# ---------------------------------------------------------------------------

model: $(BUILD)/model/cases.done

$(BUILD)/model/inputs.stamp: FORCE
	@$(STAMP) $@ $(wildcard model/*.py)

$(BUILD)/model/cases.done: $(BUILD)/model/inputs.stamp
	$(PYTHON) model/gen_cases.py
	touch $@

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: synth-pc_engine synth-rosebud_das synth-sky130

synth-pc_engine:   $(BUILD)/synth/pc_engine.v $(BUILD)/synth/pc_engine.counts $(BUILD)/pc_engine/synth.v
synth-rosebud_das: $(BUILD)/synth/rosebud_das.v $(BUILD)/synth/rosebud_das.counts $(BUILD)/rosebud_das/synth.v
synth-sky130:      $(BUILD)/synth/rosebud_das_sky130.v $(BUILD)/synth/rosebud_das_sky130.counts

$(BUILD)/synth/pc_engine.stamp: FORCE
	@$(STAMP) $@ --text '$(SYNTH_SETTINGS) $(ENGINE_LIBS) $(IHP_TECH_LEF) $(IHP_SETTINGS)' $(ENGINE_RTL) constraints/pc_engine.sdc \
	    tools/synth.tcl tools/tools.mk

$(BUILD)/synth/rosebud_das.stamp: FORCE
	@$(STAMP) $@ --text '$(SYNTH_SETTINGS) $(TOP_LIBS) $(IHP_TECH_LEF) $(IHP_SETTINGS)' $(TOP_RTL) constraints/rosebud_das.sdc \
	    tools/synth.tcl tools/tools.mk

$(BUILD)/synth/rosebud_das_sky130.stamp: FORCE
	@$(STAMP) $@ --text '$(SYNTH_SETTINGS) $(SKY_LIBS) $(SKY_TECH_LEF) $(SKY_SETTINGS)' $(SKY_RTL) constraints/rosebud_das.sdc \
	    tools/synth.tcl tools/tools.mk

$(BUILD)/synth/pc_engine.v: SYNTH_RESETS := rst_core_n
$(BUILD)/synth/pc_engine.v: $(BUILD)/synth/pc_engine.stamp
	$(call synthesize,pc_engine,$@,$(ENGINE_RTL),,constraints/pc_engine.sdc,$(ENGINE_LIBS),$(IHP_TECH_LEF),$(IHP_DONT_USE),$(IHP_TIE_HIGH),$(IHP_TIE_LOW),$(IHP_CLOCK_GATE))

$(BUILD)/synth/rosebud_das.v: SYNTH_RESETS := rst_core_n rst_cfg_n
$(BUILD)/synth/rosebud_das.v: $(BUILD)/synth/rosebud_das.stamp
	$(call synthesize,rosebud_das,$@,$(TOP_RTL),pc_engine,constraints/rosebud_das.sdc,$(TOP_LIBS),$(IHP_TECH_LEF),$(IHP_DONT_USE),$(IHP_TIE_HIGH),$(IHP_TIE_LOW),$(IHP_CLOCK_GATE))

$(BUILD)/synth/rosebud_das_sky130.v: SYNTH_RESETS := rst_core_n rst_cfg_n
$(BUILD)/synth/rosebud_das_sky130.v: $(BUILD)/synth/rosebud_das_sky130.stamp
	$(call synthesize,rosebud_das,$@,$(SKY_RTL),,constraints/rosebud_das.sdc,$(SKY_LIBS),$(SKY_TECH_LEF),$(SKY_DONT_USE),$(SKY_TIE_HIGH),$(SKY_TIE_LOW),$(SKY_CLOCK_GATE))

$(BUILD)/synth/%.counts: $(BUILD)/synth/%.v
	$(PYTHON) scripts/cell_counts.py $< --level $(firstword $(subst _sky130, ,$*)) \
	    --kit $(if $(findstring sky130,$*),sky130hd,ihp-sg13g2) -o $@

counts:
	@cat $(wildcard $(BUILD)/synth/*.counts)

# Each level's netlist where its sign-off configuration reads it
$(BUILD)/%/synth.v: $(BUILD)/synth/%.v
	mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

# Each stage starts from the saved database of the one before it. Its stamp
# chains the stamp of that stage with its own scripts, so a change of content
# reruns the stage where it was made and every stage after it, and a new date
# alone reruns nothing. The last stage, eco, ends after detailed routing and
# fill, and writes final.def, final.v, final.sdc, final.spef (nominal) and
# final_CORNER.spef for each view corner.

# Every file of a stage that another rule reads is a target of the stage's
# grouped rule, so that make -j waits for it. Note that final.def keeps the
# date of 7_eco.def cut to whole seconds, older than 7_eco.odb.

# $(call stages,LEVEL,FOLDER): the rules of stages pdn to eco
define stages
$(2)/pdn.stamp: $(2)/floorplan.stamp FORCE
	@$$(STAMP) $$@ $$< $$(call level_stage,$(1),pdn)

$(2)/place.stamp: $(2)/pdn.stamp FORCE
	@$$(STAMP) $$@ $$< $$(call level_stage,$(1),place) scripts/scan_stitch.tcl

$(2)/cts.stamp: $(2)/place.stamp FORCE
	@$$(STAMP) $$@ $$< $$(call level_stage,$(1),cts)

$(2)/route.stamp: $(2)/cts.stamp FORCE
	@$$(STAMP) $$@ $$< $$(call level_stage,$(1),route)

$(2)/eco.stamp: $(2)/route.stamp FORCE
	@$$(STAMP) $$@ $$< $$(call level_stage,$(1),eco)

$(2)/2_floorplan.odb $(2)/2_floorplan.def $(2)/2_floorplan.log &: $(2)/floorplan.stamp
	$$(call layout,$(1),floorplan,$(2)/2_floorplan.log)

$(2)/3_pdn.odb $(2)/3_pdn.def $(2)/3_pdn.log &: $(2)/pdn.stamp | $(2)/2_floorplan.odb
	$$(call layout,$(1),pdn,$(2)/3_pdn.log)

$(2)/4_place.odb $(2)/4_place.def $(2)/4_place.log &: $(2)/place.stamp | $(2)/3_pdn.odb
	$$(call layout,$(1),place,$(2)/4_place.log)

$(2)/5_cts.odb $(2)/5_cts.def $(2)/5_cts.log &: $(2)/cts.stamp | $(2)/4_place.odb
	$$(call layout,$(1),cts,$(2)/5_cts.log)

$(2)/6_route.odb $(2)/6_route.def $(2)/6_route.log &: $(2)/route.stamp | $(2)/5_cts.odb
	$$(call layout,$(1),route,$(2)/6_route.log)

$(2)/7_eco.odb $(2)/7_eco.def $(2)/7_eco.log $(2)/7_eco.checks \
$(2)/final.def $(2)/final.v $(2)/final.sdc $(2)/final.spef $(foreach corner,$(VIEW_CORNERS),$(2)/final_$(corner).spef) &: \
    $(2)/eco.stamp | $(2)/6_route.odb
	$$(call layout,$(1),eco,$(2)/7_eco.log)

floorplan-$(1): $(2)/2_floorplan.odb
pdn-$(1):       $(2)/3_pdn.odb
place-$(1):     $(2)/4_place.odb
cts-$(1):       $(2)/5_cts.odb
route-$(1):     $(2)/6_route.odb
eco-$(1):       $(2)/7_eco.odb

clean-$(1):
	rm -f $(2)/*.stamp $(2)/*.odb $(2)/*.def
endef

level_stage      = flow/$(1)/$(2).tcl $(wildcard tools/hooks/$(1)_$(2).tcl)

# ---------------------------------------------------------------------------
# View names
# ---------------------------------------------------------------------------

# Each level's hand-off views stand in build/LEVEL/views. The text views
# among them are committed under views/LEVEL.
VIEW_CORNERS    := slow typical fast
VIEW_MODES      := func shift capture func_133 shift_133 capture_133
VIEW_LEVELS     := pc_engine rosebud_das
view_texts       = $(1).lef $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib) \
                   $(foreach mode,$(VIEW_MODES),$(1)_$(mode).sdc)
# $(call view_files,FOLDER,LEVEL)
view_files       = $(addprefix $(1)/views/,$(call view_texts,$(2)) $(2).gds $(2).v $(2)_physical.v \
                                           $(foreach corner,$(VIEW_CORNERS),$(2)_$(corner).spef))

# ---------------------------------------------------------------------------
# Engine layout
# ---------------------------------------------------------------------------

ENGINE          := $(BUILD)/pc_engine
ENGINE_COMMON   := flow/lib.tcl flow/extract.tcl flow/pc_engine/setup.tcl constraints/pc_engine.sdc tools/tools.mk
ENGINE_LEFS     := $(IHP_TECH_LEF) $(IHP_CELLS_LEF) $(foreach macro,$(ENGINE_MACROS),$(IHP_SRAM)/lef/$(macro).lef)
ENGINE_GDS      := $(IHP_CELLS_GDS) $(foreach macro,$(ENGINE_MACROS),$(IHP_SRAM)/gds/$(macro).gds)

$(ENGINE)/floorplan.stamp: $(BUILD)/synth/pc_engine.v FORCE
	@$(STAMP) $@ --text '$(LAYOUT_SETTINGS)' $< $(ENGINE_COMMON) $(call level_stage,pc_engine,floorplan) \
	    flow/pc_engine/pins.tcl scripts/scan_swap.tcl

$(eval $(call stages,pc_engine,$(ENGINE)))

layout-pc_engine:    eco-pc_engine picture-pc_engine
picture-pc_engine:   $(ENGINE)/place.png

# Colours of the picture: early FFT stages, their twiddles, the last two
# stages, the last twiddle, replica multiply, product buffer, control
ENGINE_GROUPS   := u_fft.u_stage[1-7].* u_fft.u_twiddle[357].* u_fft.u_stage[89].* u_fft.u_twiddle9.* \
                   u_replica.* u_product.* u_control.*

$(ENGINE)/picture.stamp: $(ENGINE)/place.stamp FORCE
	@$(STAMP) $@ $< scripts/picture.tcl

$(ENGINE)/place.png: $(ENGINE)/picture.stamp | $(ENGINE)/4_place.def
	$(call picture,$(ENGINE)/4_place.def,$@,$(ENGINE)/picture.log,$(ENGINE_GROUPS),)

# Views of the routed engine: the abstract and a timing view of each corner,
# which the top reads, and the hand-off views
views-pc_engine: $(call view_files,$(ENGINE),pc_engine)

ENGINE_COVER    := --cover Metal1 Metal2 Metal3 Metal4 Metal5 --cover-from 3.0

# The views are stamped with the eco stage's outputs as well as its
# inputs, so a new layout remakes them whatever made it.
$(ENGINE)/abstract.stamp: $(ENGINE)/7_eco.odb FORCE
	@$(STAMP) $@ --text '$(ENGINE_COVER)' $(ENGINE)/eco.stamp $< flow/abstract.tcl scripts/abstract_pins.py

$(ENGINE)/views.stamp: $(ENGINE)/7_eco.odb FORCE
	@$(STAMP) $@ $(ENGINE)/eco.stamp $< $(foreach corner,$(VIEW_CORNERS),$(ENGINE)/final_$(corner).spef) \
	    constraints/pc_engine.sdc flow/views.tcl

$(ENGINE)/gds.stamp: $(ENGINE)/7_eco.odb FORCE
	@$(STAMP) $@ $(ENGINE)/eco.stamp $(ENGINE)/final.def scripts/gds_merge.py

$(ENGINE)/pc_engine.lef $(ENGINE)/pc_engine_drawn.lef $(ENGINE)/views/pc_engine.v $(ENGINE)/views/pc_engine_physical.v &: \
    $(ENGINE)/abstract.stamp
	$(call abstract,pc_engine,$(ENGINE)/abstract.log)
	$(PYTHON) scripts/abstract_pins.py $(ENGINE)/pc_engine_drawn.lef $(ENGINE_COVER) -o $(ENGINE)/pc_engine.lef

$(ENGINE)/pc_engine_%.lib: $(ENGINE)/views.stamp
	$(call timing_view,pc_engine,$*,$(ENGINE)/views_$*.log)

$(ENGINE)/mode_%.sdc: $(ENGINE)/views.stamp
	$(call mode_view,pc_engine,$*,$(VIEW_CORNERS),$(ENGINE)/mode_$*.log)

$(ENGINE)/final.gds: $(ENGINE)/gds.stamp
	$(KLAYOUT_PYTHON) scripts/gds_merge.py $(ENGINE)/final.def --top pc_engine $(IHP_LAYERS) \
	    --lef $(ENGINE_LEFS) --gds $(ENGINE_GDS) --allow-empty '$(IHP_EMPTY_CELLS)' -o $@ > $(ENGINE)/gds.log 2>&1 \
	    || { tail -20 $(ENGINE)/gds.log; exit 1; }

# ---------------------------------------------------------------------------
# Top layout
# ---------------------------------------------------------------------------

TOP             := $(BUILD)/rosebud_das
TOP_COMMON      := flow/lib.tcl flow/extract.tcl flow/rosebud_das/setup.tcl constraints/rosebud_das.sdc tools/tools.mk \
                   $(wildcard tools/hooks/rosebud_das_*.tcl)
ENGINE_VIEWS    := $(ENGINE)/pc_engine.lef $(ENGINE)/pc_engine_slow.lib $(ENGINE)/pc_engine_fast.lib
TOP_LEFS        := $(IHP_TECH_LEF) $(IHP_CELLS_LEF) $(foreach macro,$(TOP_MACROS),$(IHP_SRAM)/lef/$(macro).lef) \
                   $(ENGINE)/pc_engine.lef
TOP_GDS         := $(IHP_CELLS_GDS) $(foreach macro,$(TOP_MACROS),$(IHP_SRAM)/gds/$(macro).gds) $(ENGINE)/final.gds

$(TOP)/floorplan.stamp: $(BUILD)/synth/rosebud_das.v $(ENGINE_VIEWS) FORCE
	@$(STAMP) $@ --text '$(LAYOUT_SETTINGS)' $< $(ENGINE_VIEWS) $(TOP_COMMON) \
	    $(call level_stage,rosebud_das,floorplan) flow/rosebud_das/pins.tcl scripts/scan_swap.tcl

$(eval $(call stages,rosebud_das,$(TOP)))

layout-rosebud_das:  eco-rosebud_das picture-rosebud_das
picture-rosebud_das: $(TOP)/place.png

# Colours of the picture: framer, engine feed and reassembly, gauge, CORDIC,
# unwrap and output, control
TOP_GROUPS      := u_framer.* u_feed.* u_reassembly.* u_gauge.* u_cordic.* u_unwrap.* u_output.* u_control.*

$(TOP)/picture.stamp: $(TOP)/place.stamp FORCE
	@$(STAMP) $@ $< scripts/picture.tcl

$(TOP)/place.png: $(TOP)/picture.stamp | $(TOP)/4_place.def
	$(call picture,$(TOP)/4_place.def,$@,$(TOP)/picture.log,$(TOP_GROUPS),$(ENGINE)/pc_engine.lef)

# Pictures of the routed levels for the run records, and of the top's
# global-route congestion: the gcell edges over capacity on the final
# route, outlined, with 40 um around them. With no such edge there is no
# congestion picture.
# $(call picture_routed,DEF,PNG,LOG,LEFS,MARKERS,AREA,SCALE,NETS)
picture_routed = \
    QT_QPA_PLATFORM=offscreen PICTURE_DEF="$(1)" PICTURE_PNG="$(2)" PICTURE_LEFS="$(4)" \
    PICTURE_MARKERS="$(5)" PICTURE_AREA="$(6)" PICTURE_SCALE="$(7)" PICTURE_NETS="$(8)" \
    timeout 300 $(OPENROAD) -gui -no_splash -no_init scripts/picture_routed.tcl > $(3) 2>&1 \
    && test -s $(2) || { tail -20 $(3); exit 1; }

pictures: $(ENGINE)/route.png $(TOP)/route.png
	@for level in pc_engine rosebud_das; do \
	    report=$(BUILD)/$$level/7_eco.congestion.rpt; \
	    log=$(BUILD)/$$level/7_eco.log; \
	    grep -q 'detailed_route: wall' $$log || { echo "pictures: $$log shows no detailed route"; exit 1; }; \
	    if ! test -f $$report; then \
	        if grep -q 'GRT-9010' $$log; then echo "pictures: $$log reports overflow but $$report is missing"; exit 1; fi; \
	        rm -f $(BUILD)/$$level/congestion.png; echo "pictures: $$level has no gcell edge over capacity (no report, none in $$log)"; \
	    elif grep -q 'bbox = ' $$report; then \
	        lefs=$$(test $$level = rosebud_das && echo $(ENGINE)/pc_engine.lef); \
	        $(call picture_routed,$(BUILD)/$$level/final.def,$(BUILD)/$$level/congestion.png, \
	            $(BUILD)/$$level/congestion.log,$$lefs,$$report,markers,0.5); \
	        echo "pictures: $$level congestion.png, $$(grep -c 'bbox = ' $$report) gcell edges over capacity"; \
	    else \
	        rm -f $(BUILD)/$$level/congestion.png; echo "pictures: $$level has no gcell edge over capacity"; \
	    fi; \
	done

$(ENGINE)/route.png: $(ENGINE)/eco.stamp scripts/picture_routed.tcl | $(ENGINE)/final.def
	$(call picture_routed,$(ENGINE)/final.def,$@,$(ENGINE)/route_picture.log,,,,2.0)

$(TOP)/route.png: $(TOP)/eco.stamp scripts/picture_routed.tcl | $(TOP)/final.def
	$(call picture_routed,$(TOP)/final.def,$@,$(TOP)/route_picture.log,$(ENGINE)/pc_engine.lef,,,3.0)

views-rosebud_das: $(call view_files,$(TOP),rosebud_das)

# The block routes signals up to TopMetal1, so the SoC can route over it on
# TopMetal2 alone. The layers below are covered but for 5 um along every
# edge, which holds every pin with its stub (the deepest, on the north edge,
# reaches 3.28 um in). TopMetal2 stays as drawn, with the supply straps and
# the PLL keep-out.
TOP_COVER       := --cover Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 --join-supply --cover-inset 5.0 \
                   --keep-out 0 0 450 450

$(TOP)/abstract.stamp: $(TOP)/7_eco.odb FORCE
	@$(STAMP) $@ --text '$(TOP_COVER)' $(TOP)/eco.stamp $< flow/abstract.tcl scripts/abstract_pins.py

$(TOP)/views.stamp: $(TOP)/7_eco.odb $(foreach corner,$(VIEW_CORNERS),$(ENGINE)/pc_engine_$(corner).lib) FORCE
	@$(STAMP) $@ $(TOP)/eco.stamp $(filter-out FORCE,$^) $(foreach corner,$(VIEW_CORNERS),$(TOP)/final_$(corner).spef) \
	    constraints/rosebud_das.sdc flow/views.tcl

$(TOP)/gds.stamp: $(TOP)/7_eco.odb $(ENGINE)/final.gds FORCE
	@$(STAMP) $@ $(TOP)/eco.stamp $(TOP)/final.def $(ENGINE)/final.gds scripts/gds_merge.py

$(TOP)/rosebud_das.lef $(TOP)/rosebud_das_drawn.lef $(TOP)/views/rosebud_das.v $(TOP)/views/rosebud_das_physical.v &: \
    $(TOP)/abstract.stamp
	$(call abstract,rosebud_das,$(TOP)/abstract.log)
	$(PYTHON) scripts/abstract_pins.py $(TOP)/rosebud_das_drawn.lef $(TOP_COVER) -o $(TOP)/rosebud_das.lef

$(TOP)/rosebud_das_%.lib: $(TOP)/views.stamp
	$(call timing_view,rosebud_das,$*,$(TOP)/views_$*.log)

$(TOP)/mode_%.sdc: $(TOP)/views.stamp
	$(call mode_view,rosebud_das,$*,$(VIEW_CORNERS),$(TOP)/mode_$*.log)

$(TOP)/final.gds: $(TOP)/gds.stamp
	$(KLAYOUT_PYTHON) scripts/gds_merge.py $(TOP)/final.def --top rosebud_das $(IHP_LAYERS) \
	    --lef $(TOP_LEFS) --gds $(TOP_GDS) --allow-empty '$(IHP_EMPTY_CELLS)' -o $@ > $(TOP)/gds.log 2>&1 \
	    || { tail -20 $(TOP)/gds.log; exit 1; }

# ---------------------------------------------------------------------------
# Floorplan and scan checks
# ---------------------------------------------------------------------------

# The engine's area limit leaves the top's die within 7 mm2 at the plan's
# engine height of 785 um (at most 1,496 um wide).
# An engine may be 1.212 mm2: with the top's band of 165 rows (627.48 um),
# 7 mm2 over 3,009.68 um leaves 2 x 819 um for the engine rows.
ENGINE_TARGETS  := utilization {0.64 0.01} max_area 1.212 pins {* bottom} orients {R0 MX MY R180} \
                   top_layer Metal5 top_supply_layer TopMetal1 keep_out {} max_channel 30 \
                   chains {clk_core {0 1 2 3 4 5}} max_chain 1200
TOP_TARGETS     := utilization {0.60 at_most} max_area 7.0 \
                   pins {adc_* left m_axis_* right s_axil_* top clk_* bottom rst_* bottom scan_* bottom} \
                   orients {R0 MX MY R180} top_layer TopMetal1 top_supply_layer TopMetal2 keep_out {0 0 450 450} \
                   max_channel 30 chains {clk_core {24 25 26 27 28} clk_cfg {29}} max_chain 1200

check-pc_engine: $(ENGINE)/2_floorplan.def $(ENGINE)/7_eco.def
	$(call check_floorplan,floorplan,$(ENGINE)/2_floorplan.def,$(ENGINE_LEFS),$(ENGINE_LIBS),constraints/pc_engine.sdc,$(ENGINE_TARGETS),$(ENGINE)/check_floorplan.log); \
	first=$$?; $(call check_floorplan,routed,$(ENGINE)/7_eco.def,$(ENGINE_LEFS),$(ENGINE_LIBS),constraints/pc_engine.sdc,$(ENGINE_TARGETS),$(ENGINE)/check_routed.log) && test $$first -eq 0

check-rosebud_das: $(TOP)/2_floorplan.def $(TOP)/7_eco.def
	$(call check_floorplan,floorplan,$(TOP)/2_floorplan.def,$(TOP_LEFS),$(TOP_LIBS) $(ENGINE)/pc_engine_slow.lib,constraints/rosebud_das.sdc,$(TOP_TARGETS),$(TOP)/check_floorplan.log); \
	first=$$?; $(call check_floorplan,routed,$(TOP)/7_eco.def,$(TOP_LEFS),$(TOP_LIBS) $(ENGINE)/pc_engine_slow.lib,constraints/rosebud_das.sdc,$(TOP_TARGETS),$(TOP)/check_routed.log) && test $$first -eq 0

# The engine's floorplan with the delay macro of stage 8 turned by 90
# degrees and a pin moved to the north edge, which the check must fail
check-bad: $(ENGINE)/2_floorplan.def
	mkdir -p $(BUILD)/check_bad
	sed -e '/RM_IHPSG13_2P_256x32_c2_bm_bist/s/ FS ;/ W ;/' \
	    -e '/^    - enable + NET enable/,/;/s/PLACED ( \([0-9]*\) [0-9]* ) N/PLACED ( \1 $(shell awk '/^DIEAREA/{print $$8}' $(ENGINE)/2_floorplan.def) ) S/' \
	    $(ENGINE)/2_floorplan.def > $(BUILD)/check_bad/2_floorplan.def
	if { $(call check_floorplan,floorplan,$(BUILD)/check_bad/2_floorplan.def,$(ENGINE_LEFS),$(ENGINE_LIBS),constraints/pc_engine.sdc,$(ENGINE_TARGETS),$(BUILD)/check_bad/check_floorplan.log); }; \
	    then echo "check-bad: the check passed a spoiled floorplan"; exit 1; fi
	@echo "check-bad: the check failed on the spoiled floorplan, as it must"

# ---------------------------------------------------------------------------
# Flow reports, early sign-off and equivalence
# ---------------------------------------------------------------------------

PENDING         := signoff/pending

reports-%: $(BUILD)/%/7_eco.checks
	$(PYTHON) scripts/check_reports.py $* $(BUILD)/$*/7_eco.checks --pending $(PENDING)

early-%: $(BUILD)/%/4_place.def
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/4_place.def > $(BUILD)/$*/early.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|N/A|SIGNOFF) ' $(BUILD)/$*/early.log; test $$status -eq 0

# The top's sign-off configuration reads all three of the engine's views.
early-rosebud_das: $(foreach corner,slow typical fast,$(ENGINE)/pc_engine_$(corner).lib)

equiv-pc_engine: $(ENGINE)/final.v
	$(call equivalence,pc_engine,$(ENGINE)/equivalence,$(ENGINE_RTL),,$(ENGINE)/final.v,$(BUILD)/synth/pc_engine.stages,$(ENGINE_LIBS),clk_core)

equiv-rosebud_das: $(TOP)/final.v
	$(call equivalence,rosebud_das,$(TOP)/equivalence,$(TOP_RTL),pc_engine,$(TOP)/final.v,$(BUILD)/synth/rosebud_das.stages,$(TOP_LIBS),clk_core clk_cfg)

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------

# Coverage and mutants run with the benches at every landing, coverage from
# the RTL freeze on.
SIGNOFF_CHECKS  ?= lock,design,bench,coverage,mutants

bench-%: FORCE
	@mkdir -p $(BUILD)/ci
	$(SIGNOFF) run signoff/$*.toml --only $(SIGNOFF_CHECKS) > $(BUILD)/ci/bench_$*.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|N/A|SIGNOFF) ' $(BUILD)/ci/bench_$*.log; test $$status -eq 0

CI_STEPS        := synth-pc_engine synth-rosebud_das synth-sky130 \
                   layout-pc_engine reports-pc_engine early-pc_engine check-pc_engine \
                   layout-rosebud_das reports-rosebud_das early-rosebud_das check-rosebud_das \
                   bench-pc_engine bench-rosebud_das equiv-pc_engine equiv-rosebud_das \
                   check-kit-files check-kit-files-bad check-engine-workload check-engine-workload-bad \
                   check-revision-ties check-spares check-grades check-rtl-equal-1.5 \
                   atpg-unit check-atpg-rules-bad check-chain-simulators check-stuck-patterns-pc_engine \
                   check-stuck-patterns-bad check-scan-exit check-scan-exit-bad \
                   check-stil-budget check-stil-budget-bad atpg-budget-unit

# Every step runs, whatever the steps before it gave, and the last line
# counts them.
ci:
	@mkdir -p $(BUILD)/ci; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); verdict=PASS; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; \
	    fi; \
	    printf '%-4s %-22s %5d s\n' $$verdict $$step $$(( $$(date +%s) - start )); \
	    if [ $$verdict = FAIL ]; then tail -8 $(BUILD)/ci/$$step.log | sed 's/^/     /'; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Hand-off views and sign-off
# ---------------------------------------------------------------------------

# GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, and their sums
views: views-manifest

# $(call view_text,FROM,TO,HEADER): a text view under a header line of its
# own in place of the writer's leading comment lines
view_text = \
    mkdir -p $(dir $(2)) && \
    { echo '$(3)'; sed -e '1{/^\/\*.*\*\/$$/d}' -e '1,/^[^\#]/{/^\#/d}' $(1); } > $(2).part && \
    ! grep -q 'generated-by' $(2).part && mv $(2).part $(2) \
    || { echo "views: $(2) keeps its writer's header"; rm -f $(2).part; exit 1; }

# The SPEF of each corner is the eco stage's, extracted from the final DEF
# as the sign-off extracts it (flow/extract.tcl), with the corner's
# capacitance scale in its unit and resistance nominal.
# $(call handoff,LEVEL,FOLDER,TARGET): TARGET names the make target in the headers
define handoff
$(2)/views/$(1).lef: $(2)/$(1).lef
	$$(call view_text,$$<,$$@,# $(1).lef: abstract of $(1) generated by make $(or $(3),views-$(1)) from flow/abstract.tcl and scripts/abstract_pins.py)

$(2)/views/$(1)_%.lib: $(2)/$(1)_%.lib
	$$(call view_text,$$<,$$@,/* $(1)_$$*.lib: timing model of $(1) at the $$* corner generated by make $(or $(3),views-$(1)) from flow/views.tcl */)

$(2)/views/$(1)_%.sdc: $(2)/mode_%.sdc
	$$(call view_text,$$<,$$@,# $(1)_$$*.sdc: constraints of $(1) in mode $$* generated by make $(or $(3),views-$(1)) from flow/views.tcl and constraints/$(1).sdc)

$(2)/views/$(1).gds: $(2)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(2)/views/$(1)_%.spef: $(2)/final_%.spef
	mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff,pc_engine,$(ENGINE)))
$(eval $(call handoff,rosebud_das,$(TOP)))

# No built file is removed as an intermediate: the sign-off reads the
# synthesized netlists and the timing views after make has finished with them.
.SECONDARY:

VIEW_FILES      := $(call view_files,$(ENGINE),pc_engine) $(call view_files,$(TOP),rosebud_das)
VIEW_MANIFEST   := $(BUILD)/views.sha256

# SHA-256 of every built view, for the release notes
views-manifest: $(VIEW_MANIFEST)

$(VIEW_MANIFEST): $(VIEW_FILES)
	cd $(BUILD) && sha256sum $(patsubst $(BUILD)/%,%,$(VIEW_FILES)) > $(notdir $@).part
	mv $@.part $@
	@echo "views: $$(wc -l < $@) views summed in $@"

# The sums of the views of record, for the release notes and the release
# run's comparison
RELEASE         := 1.6
RELEASE_VIEWS   := doc/release_views.txt

release-views: $(VIEW_MANIFEST)
	{ echo "SHA-256 of the hand-off views of release $(RELEASE), as written by make views to build/views.sha256"; \
	  echo "at commit $$(git rev-parse --short HEAD), by make release-views (paths under build/):"; \
	  echo; cat $<; } > $(RELEASE_VIEWS)
	git status --short $(RELEASE_VIEWS)

# After the final layout, the built text views replace the committed ones.
views-commit: $(foreach level,$(VIEW_LEVELS),$(addprefix $(BUILD)/$(level)/views/,$(call view_texts,$(level))))
	$(foreach level,$(VIEW_LEVELS),rm -rf views/$(level) && mkdir -p views/$(level) && \
	    cp $(addprefix $(BUILD)/$(level)/views/,$(call view_texts,$(level))) views/$(level)/ &&) true
	git status --short views

# The top's cover drawn 1 um from the edges, over the north pins, which the
# abstract's own check must refuse. The committed views are held to the
# built ones by the sign-off's rebuilt check.
check-views-bad: $(TOP)/rosebud_das.lef
	rm -rf $(BUILD)/views_bad && mkdir -p $(BUILD)/views_bad
	if $(PYTHON) scripts/abstract_pins.py $(TOP)/rosebud_das_drawn.lef $(TOP_COVER) --cover-inset 1.0 \
	    -o $(BUILD)/views_bad/rosebud_das.lef > $(BUILD)/views_bad/abstract.log 2>&1; then \
	    echo "check-views-bad: the abstract's check passed a cover over the north pins"; exit 1; fi
	@tail -1 $(BUILD)/views_bad/abstract.log
	@echo "check-views-bad: the abstract's check refused the cover over the north pins, as it must"

# ---------------------------------------------------------------------------
# Supply feed points
# ---------------------------------------------------------------------------

# The IR-drop check feeds each supply strap at its ends on the die's west
# and east edges, where the SoC's TopMetal2 grid meets it. The committed
# copy in signoff/ is held to the built one by the sign-off's rebuilt check.
$(TOP)/feed.toml: $(TOP)/final.def scripts/feed_points.py scripts/pin_map.py
	$(PYTHON) scripts/feed_points.py $< -o $@

feed: $(TOP)/feed.toml

feed-commit: $(TOP)/feed.toml
	cp $< signoff/rosebud_das.feed.toml
	git status --short signoff/rosebud_das.feed.toml

# An engine's IR-drop check feeds it where the top joins it, at the TopVia2
# where a TopMetal2 strap of the top crosses one of the engine's TopMetal1
# supply pins. The points are given in the engine's own coordinates. The
# committed copy in signoff/ is held to the built one by the engine's
# rebuilt check.
ENGINE_FEED     := $(ENGINE)/feed.toml

$(ENGINE_FEED): $(TOP)/final.def $(ENGINE)/final.def scripts/engine_feed_points.py scripts/pin_map.py
	$(PYTHON) scripts/engine_feed_points.py $(TOP)/final.def $(ENGINE)/final.def -o $@

engine-feed: $(ENGINE_FEED)

engine-feed-commit: $(ENGINE_FEED)
	cp $< signoff/pc_engine.feed.toml
	git status --short signoff/pc_engine.feed.toml

# The top's DEF without its TopVia2 vias, with u_engine1 turned by 180
# degrees, and with u_engine1 in an orientation that DEF does not have. Each
# must be refused for its own fault.
ENGINE_FEED_BAD := $(BUILD)/engine_feed_bad
ENGINE_TURN     := s/^\( *- u_engine1 pc_engine + [A-Z]* ( [0-9]* [0-9]* )\) N ;$$/\1

check-engine-feed-bad: $(TOP)/final.def $(ENGINE)/final.def scripts/engine_feed_points.py scripts/pin_map.py
	rm -rf $(ENGINE_FEED_BAD) && mkdir -p $(ENGINE_FEED_BAD)
	awk '/^VIAS /, /^END VIAS/ { if (/TopVia2/) cut[$$2] = 1 } \
	     /^SPECIALNETS /, /^END SPECIALNETS/ { for (name in cut) sub(" " name, "") } { print }' \
	    $(TOP)/final.def > $(ENGINE_FEED_BAD)/no_join.def
	sed '$(ENGINE_TURN) S ;/' $(TOP)/final.def > $(ENGINE_FEED_BAD)/turned.def
	sed '$(ENGINE_TURN) R90 ;/' $(TOP)/final.def > $(ENGINE_FEED_BAD)/unknown.def
	@failed=0; \
	for fault in 'no_join:u_engine0 (N): no TopVia2 join on VDD' 'turned:off its TopMetal1 VDD pins' \
	             'unknown:u_engine1 has the unknown orientation R90'; do \
	    spoiled=$(ENGINE_FEED_BAD)/$${fault%%:*}; \
	    if cmp -s $(TOP)/final.def $$spoiled.def; then \
	        echo "check-engine-feed-bad: $$spoiled.def is the DEF unchanged"; failed=1; continue; \
	    fi; \
	    $(PYTHON) scripts/engine_feed_points.py $$spoiled.def $(ENGINE)/final.def -o $$spoiled.toml > $$spoiled.log 2>&1; \
	    status=$$?; tail -1 $$spoiled.log; \
	    if [ $$status -ne 0 ] && grep -qF "$${fault#*:}" $$spoiled.log && ! test -e $$spoiled.toml; then \
	        echo "check-engine-feed-bad: $$spoiled.def refused, as it must be"; \
	    else \
	        echo "check-engine-feed-bad: $$spoiled.def was not refused for its fault"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0

SIGNOFF_SCRIPTS := check-pc_engine check-rosebud_das check-tm2 \
                   check-scan-pc_engine check-scan-rosebud_das check-patterns-pc_engine check-patterns-rosebud_das \
                   check-scan-patterns check-four-state check-kit-files check-kits \
                   check-bad check-views-bad check-sim-bad check-scan-bad check-kit-files-bad \
                   check-engine-feed-bad check-short-disable-bad check-pins check-pins-bad \
                   check-ports-1.2 check-ports-1.2-bad check-engine-workload check-engine-workload-bad \
                   check-ports-1.3 check-ports-1.3-bad check-ports-1.4 check-ports-1.4-bad \
                   check-ports-1.5 check-ports-1.5-bad check-rtl-equal-1.5 check-rtl-equal-1.5-bad check-grades check-grades-bad \
                   check-revision-ties check-revision-ties-bad \
                   check-spares check-spares-bad prove-mutants prove-mutants-bad \
                   check-memory-program check-memory-program-bad \
                   check-scan-exit check-scan-exit-bad atpg-unit check-atpg-rules-bad check-chain-simulators \
                   check-atpg-coverage check-atpg-coverage-bad check-stuck-patterns-pc_engine \
                   check-stuck-patterns-rosebud_das check-stuck-patterns-bad check-atpg-faults-both check-atpg-faults-bad \
                   check-stil-budget check-stil-budget-bad atpg-budget-unit atpg-budget-bad

# The project's own checks, in parallel under -j
own-checks: $(SIGNOFF_SCRIPTS)

# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS   ?=

# Both grades are signed off on the one layout. The top's sign-off reads the
# engine's report of its grade, so the engines go first. The two grades'
# runs of a level go side by side, and each pair ends before the next step
# whatever the first run gave.
# $(call signoff_pair,CONFIG): CONFIG and its 133 MHz twin side by side
signoff_pair    = \
    $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_FLAGS) > $(BUILD)/signoff_$(1).log 2>&1 & first=$$!; \
    $(SIGNOFF) run signoff/$(1)_133.toml $(SIGNOFF_FLAGS) > $(BUILD)/signoff_$(1)_133.log 2>&1; second=$$?; \
    wait $$first; first=$$?; \
    grep -h -e '^SIGNOFF' -e '^FAIL' $(BUILD)/signoff_$(1).log $(BUILD)/signoff_$(1)_133.log; \
    test $$first -eq 0 && test $$second -eq 0

# The own checks run beside the sign-off runs, since the stuck-at chain tests
# and fault cross-checks would otherwise add half an hour; their log is
# shown when both have ended.
OWN_CHECKS_LOG  := $(BUILD)/own_checks.log

signoff: synth views feed engine-feed
	@$(MAKE) --no-print-directory -k own-checks > $(OWN_CHECKS_LOG) 2>&1 & own=$$!; \
	start=$$(date +%s); \
	( $(call signoff_pair,pc_engine) ) && engines=0 || engines=1; \
	( $(call signoff_pair,rosebud_das) ) && top=0 || top=1; \
	echo "signoff: sign-off runs ended after $$(( $$(date +%s) - start )) s"; \
	wait $$own; checks=$$?; cat $(OWN_CHECKS_LOG); \
	echo "signoff: own checks ended with exit $$checks after $$(( $$(date +%s) - start )) s"; \
	test $$engines -eq 0 && test $$top -eq 0 && test $$checks -eq 0
	$(MAKE) --no-print-directory -k $(FLAT_CHECKS)
	$(MAKE) --no-print-directory $(foreach config,pc_engine rosebud_das,power-breakdown-$(config) power-breakdown-$(config)_133) \
	    check-power-breakdown-bad
	$(MAKE) --no-print-directory signoff-mbist

# Power and static IR drop of the memory test at both levels and grades,
# each in its own configuration. With --only the top's run leaves the
# engines' power out (the sign-off notes its figures as estimates); whole
# runs of both configurations, the engine's first, count each engine at its
# own run.
signoff-mbist: synth views feed engine-feed
	$(SIGNOFF) run signoff/pc_engine_mbist.toml --only power,ir
	$(SIGNOFF) run signoff/rosebud_das_mbist.toml --only power,ir
	$(SIGNOFF) run signoff/pc_engine_133_mbist.toml --only power,ir
	$(SIGNOFF) run signoff/rosebud_das_133_mbist.toml --only power,ir

# ---------------------------------------------------------------------------
# Speed grades
# ---------------------------------------------------------------------------

# The 133 MHz grade's design files and configurations are the 125 MHz
# grade's, written again by scripts/grade_configs.py with the grade's clocks,
# limits, power goals and engine entries. make grades writes them, and
# check-grades holds the committed ones to what the script writes now.
GRADE_OUT       := $(BUILD)/grades
GRADE_PAIRS     := designs/pc_engine.json:designs/pc_engine_133.json design.json:designs/rosebud_das_133.json \
                   $(foreach config,pc_engine rosebud_das,signoff/$(config).toml:signoff/$(config)_133.toml \
                       $(foreach kind,mbist eco,signoff/$(config)_$(kind).toml:signoff/$(config)_133_$(kind).toml))

.PHONY: grades check-grades check-grades-bad check-rtl-1.5 check-rtl-1.5-bad rtl-freeze-list

grades:
	$(foreach pair,$(GRADE_PAIRS),$(PYTHON) scripts/grade_configs.py $(subst :, ,$(pair)) &&) true
	git status --short designs signoff

# $(call grade_compare,FOLDER,LOG): each file that the script writes, under
# $(GRADE_OUT)/written, against its copy under FOLDER
grade_compare = \
    failed=0; \
    for pair in $(GRADE_PAIRS); do \
        output=$${pair\#*:}; \
        if ! cmp -s $(GRADE_OUT)/written/$$output $(1)/$$output; then \
            echo "FAIL $(1)/$$output differs from what scripts/grade_configs.py writes from $${pair%%:*}"; failed=1; \
        fi; \
    done; \
    test $$failed -eq 0 && echo "PASS the 133 MHz grade's $(words $(GRADE_PAIRS)) files equal what scripts/grade_configs.py writes"

$(GRADE_OUT)/written.done: $(foreach pair,$(GRADE_PAIRS),$(firstword $(subst :, ,$(pair)))) scripts/grade_configs.py
	rm -rf $(GRADE_OUT)/written && mkdir -p $(GRADE_OUT)/written/designs $(GRADE_OUT)/written/signoff
	$(foreach pair,$(GRADE_PAIRS),$(PYTHON) scripts/grade_configs.py $(firstword $(subst :, ,$(pair))) \
	    $(GRADE_OUT)/written/$(lastword $(subst :, ,$(pair))) &&) true
	touch $@

check-grades: $(GRADE_OUT)/written.done
	@$(call grade_compare,.)

# Copies of the committed files with the engine's clk_core back at 8.0 ns in
# its design file, and with the grade's variable gone from the top's func
# mode. Each copy must be refused by its name.
GRADE_BAD       := $(GRADE_OUT)/bad

check-grades-bad: $(GRADE_OUT)/written.done
	@failed=0; \
	for spoil in 'designs/pc_engine_133.json:s/"period_ns": 7.5/"period_ns": 8.0/' \
	             'signoff/rosebud_das_133.toml:0,/^vars = /{/^vars = /d}'; do \
	    file=$${spoil%%:*}; edit=$${spoil#*:}; \
	    rm -rf $(GRADE_BAD) && mkdir -p $(GRADE_BAD)/designs $(GRADE_BAD)/signoff; \
	    for pair in $(GRADE_PAIRS); do cp $${pair#*:} $(GRADE_BAD)/$${pair#*:}; done; \
	    sed -i "$$edit" $(GRADE_BAD)/$$file; \
	    if cmp -s $$file $(GRADE_BAD)/$$file; then \
	        echo "check-grades-bad: the spoiled $$file is unchanged"; failed=1; continue; \
	    fi; \
	    if ( $(call grade_compare,$(GRADE_BAD)) ) > $(GRADE_OUT)/bad.log 2>&1; then \
	        echo "check-grades-bad: a spoiled $$file passed"; failed=1; \
	    elif grep -q "^FAIL $(GRADE_BAD)/$$file differs" $(GRADE_OUT)/bad.log; then \
	        echo "check-grades-bad: a spoiled $$file refused, as it must be"; \
	    else \
	        echo "check-grades-bad: a spoiled $$file was not refused by its name"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Release 1.5's RTL
# ---------------------------------------------------------------------------

# Release 1.5.1 is release 1.5's logic: rtl/ holds release 1.5's files byte
# for byte (specification, speed grades), held to the list of their sums
# that rtl-freeze-list writes from commit 480db97.
RTL_FREEZE      := doc/release_1.5_rtl.sha256
RTL_FREEZE_BAD  := $(BUILD)/rtl_freeze_bad

rtl-freeze-list:
	$(PYTHON) scripts/rtl_freeze.py write 480db97 rtl -o $(RTL_FREEZE)

check-rtl-1.5:
	@$(PYTHON) scripts/rtl_freeze.py check $(RTL_FREEZE)

# Copies of rtl/ with one file changed by a comment, one removed and one
# added. Each must be refused with the file's name.
check-rtl-1.5-bad:
	@failed=0; \
	for spoil in 'changed:rtl/das_unwrap.v' 'missing:rtl/mbist_compare.v' 'added:rtl/extra.v'; do \
	    kind=$${spoil%%:*}; file=$${spoil#*:}; \
	    rm -rf $(RTL_FREEZE_BAD) && mkdir -p $(RTL_FREEZE_BAD) && cp -r rtl $(RTL_FREEZE_BAD)/; \
	    case $$kind in \
	        changed) echo '// one more line' >> $(RTL_FREEZE_BAD)/$$file;; \
	        missing) rm $(RTL_FREEZE_BAD)/$$file;; \
	        added)   echo '// a new file' > $(RTL_FREEZE_BAD)/$$file;; \
	    esac; \
	    if $(PYTHON) scripts/rtl_freeze.py check $(RTL_FREEZE) --root $(RTL_FREEZE_BAD) > $(RTL_FREEZE_BAD).log 2>&1; then \
	        echo "check-rtl-1.5-bad: rtl/ with $$file $$kind passed"; failed=1; \
	    elif grep -q "^    $$kind *$$file$$" $(RTL_FREEZE_BAD).log && grep -q '^FAIL ' $(RTL_FREEZE_BAD).log; then \
	        echo "check-rtl-1.5-bad: rtl/ with $$file $$kind refused, as it must be"; \
	    else \
	        echo "check-rtl-1.5-bad: rtl/ with $$file $$kind was not refused by its name"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0

include scripts/layout_checks.mk
include scripts/sim_checks.mk
include scripts/pin_checks.mk
include scripts/power_checks.mk
include scripts/port_checks.mk
include scripts/spare_checks.mk
include eco/eco.mk
include scripts/mutant_proofs.mk
include scripts/parasitics_checks.mk
include scripts/liberty_checks.mk
include scripts/memory_program.mk
include scripts/scan_exit.mk
include scripts/atpg.mk
include scripts/rtl_equal.mk

FORCE:

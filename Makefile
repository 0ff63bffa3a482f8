# ---------------------------------------------------------------------------
# Makefile
# Synthesis, layout and test vectors of Rosebud-DAS
# ---------------------------------------------------------------------------

include tools/tools.mk

SHELL           := /bin/bash
PYTHON          ?= python3
STAMP           := $(PYTHON) scripts/stamp.py
BUILD           := build

.PHONY: all model synth synth-pc_engine synth-rosebud_das synth-sky130 \
        layout-pc_engine floorplan-pc_engine pdn-pc_engine place-pc_engine cts-pc_engine route-pc_engine eco-pc_engine \
        picture-pc_engine check-pc_engine counts clean-pc_engine FORCE

all: synth layout-pc_engine

# ---------------------------------------------------------------------------
# Kits
# ---------------------------------------------------------------------------

IHP_PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
IHP_SRAM        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IHP_TECH_LEF    := $(IHP_PLATFORM)/lef/sg13g2_tech.lef
IHP_CELLS_SLOW  := $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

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
synth-rosebud_das: $(BUILD)/synth/rosebud_das.v $(BUILD)/synth/rosebud_das.counts
synth-sky130:      $(BUILD)/synth/rosebud_das_sky130.v $(BUILD)/synth/rosebud_das_sky130.counts

$(BUILD)/synth/pc_engine.stamp: FORCE
	@$(STAMP) $@ --text '$(SYNTH_SETTINGS) $(ENGINE_LIBS) $(IHP_TECH_LEF) $(IHP_SETTINGS)' $(ENGINE_RTL) constraints/pc_engine.sdc \
	    tools/synth.tcl

$(BUILD)/synth/rosebud_das.stamp: FORCE
	@$(STAMP) $@ --text '$(SYNTH_SETTINGS) $(TOP_LIBS) $(IHP_TECH_LEF) $(IHP_SETTINGS)' $(TOP_RTL) constraints/rosebud_das.sdc \
	    tools/synth.tcl

$(BUILD)/synth/rosebud_das_sky130.stamp: FORCE
	@$(STAMP) $@ --text '$(SYNTH_SETTINGS) $(SKY_LIBS) $(SKY_TECH_LEF) $(SKY_SETTINGS)' $(SKY_RTL) constraints/rosebud_das.sdc \
	    tools/synth.tcl

$(BUILD)/synth/pc_engine.v: SYNTH_RESETS := rst_core_n
$(BUILD)/synth/pc_engine.v: $(BUILD)/synth/pc_engine.stamp
	$(call synthesize,pc_engine,$@,$(ENGINE_RTL),,constraints/pc_engine.sdc,$(ENGINE_LIBS),$(IHP_TECH_LEF),$(IHP_DONT_USE),$(IHP_TIE_HIGH),$(IHP_TIE_LOW),$(IHP_CLOCK_GATE))

$(BUILD)/synth/rosebud_das.v: SYNTH_RESETS := rst_core_n rst_cfg_n
$(BUILD)/synth/rosebud_das.v: $(BUILD)/synth/rosebud_das.stamp
	$(call synthesize,rosebud_das,$@,$(TOP_RTL),pc_engine,constraints/rosebud_das.sdc,$(TOP_LIBS),$(IHP_TECH_LEF),$(IHP_DONT_USE),$(IHP_TIE_HIGH),$(IHP_TIE_LOW),$(IHP_CLOCK_GATE))

$(BUILD)/synth/rosebud_das_sky130.v: SYNTH_RESETS := rst_core_n rst_cfg_n
$(BUILD)/synth/rosebud_das_sky130.v: $(BUILD)/synth/rosebud_das_sky130.stamp
	$(call synthesize,rosebud_das,$@,$(SKY_RTL),,constraints/rosebud_das.sdc,$(SKY_LIBS),$(SKY_TECH_LEF),$(SKY_DONT_USE),$(SKY_TIE_HIGH),$(SKY_TIE_LOW),$(SKY_CLOCK_GATE))

$(BUILD)/synth/pc_engine.counts: $(BUILD)/synth/pc_engine.v
	$(PYTHON) scripts/cell_counts.py $< --level pc_engine --kit ihp-sg13g2 -o $@

$(BUILD)/synth/rosebud_das.counts: $(BUILD)/synth/rosebud_das.v
	$(PYTHON) scripts/cell_counts.py $< --level rosebud_das --kit ihp-sg13g2 -o $@

$(BUILD)/synth/rosebud_das_sky130.counts: $(BUILD)/synth/rosebud_das_sky130.v
	$(PYTHON) scripts/cell_counts.py $< --level rosebud_das --kit sky130hd -o $@

counts:
	@cat $(wildcard $(BUILD)/synth/*.counts)

# The engine's netlist where its sign-off configuration reads it
$(BUILD)/pc_engine/synth.v: $(BUILD)/synth/pc_engine.v
	mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Engine layout
# ---------------------------------------------------------------------------

# Each stage starts from the saved database of the one before it. Its stamp
# chains the stamp of that stage with its own scripts, so a change of content
# reruns the stage where it was made and every stage after it, and a new date
# alone reruns nothing.
ENGINE          := $(BUILD)/pc_engine
ENGINE_COMMON   := flow/lib.tcl flow/pc_engine/setup.tcl constraints/pc_engine.sdc
engine_stage     = flow/pc_engine/$(1).tcl $(wildcard tools/hooks/pc_engine_$(1).tcl)

layout-pc_engine:    route-pc_engine picture-pc_engine check-pc_engine
floorplan-pc_engine: $(ENGINE)/2_floorplan.odb
pdn-pc_engine:       $(ENGINE)/3_pdn.odb
place-pc_engine:     $(ENGINE)/4_place.odb
cts-pc_engine:       $(ENGINE)/5_cts.odb
route-pc_engine:     $(ENGINE)/6_route.odb
eco-pc_engine:       $(ENGINE)/7_eco.odb
picture-pc_engine:   $(ENGINE)/place.png

# Colours of the picture: early FFT stages, their twiddles, the last two
# stages, the last twiddle, replica multiply, product buffer, control
ENGINE_GROUPS   := u_fft.u_stage[1-7].* u_fft.u_twiddle[357].* u_fft.u_stage[89].* u_fft.u_twiddle9.* \
                   u_replica.* u_product.* u_control.*

$(ENGINE)/floorplan.stamp: $(BUILD)/synth/pc_engine.v FORCE
	@$(STAMP) $@ --text '$(LAYOUT_SETTINGS)' $< $(ENGINE_COMMON) $(call engine_stage,floorplan) scripts/scan_swap.tcl

$(ENGINE)/pdn.stamp: $(ENGINE)/floorplan.stamp FORCE
	@$(STAMP) $@ $< $(call engine_stage,pdn)

$(ENGINE)/place.stamp: $(ENGINE)/pdn.stamp FORCE
	@$(STAMP) $@ $< $(call engine_stage,place) scripts/scan_stitch.tcl

$(ENGINE)/cts.stamp: $(ENGINE)/place.stamp FORCE
	@$(STAMP) $@ $< $(call engine_stage,cts)

$(ENGINE)/route.stamp: $(ENGINE)/cts.stamp FORCE
	@$(STAMP) $@ $< $(call engine_stage,route)

$(ENGINE)/eco.stamp: $(ENGINE)/route.stamp FORCE
	@$(STAMP) $@ $< $(call engine_stage,eco)

$(ENGINE)/2_floorplan.odb: $(ENGINE)/floorplan.stamp
	$(call layout,pc_engine,floorplan,$(ENGINE)/2_floorplan.log)

$(ENGINE)/3_pdn.odb: $(ENGINE)/pdn.stamp | $(ENGINE)/2_floorplan.odb
	$(call layout,pc_engine,pdn,$(ENGINE)/3_pdn.log)

$(ENGINE)/4_place.odb: $(ENGINE)/place.stamp | $(ENGINE)/3_pdn.odb
	$(call layout,pc_engine,place,$(ENGINE)/4_place.log)

$(ENGINE)/5_cts.odb: $(ENGINE)/cts.stamp | $(ENGINE)/4_place.odb
	$(call layout,pc_engine,cts,$(ENGINE)/5_cts.log)

$(ENGINE)/6_route.odb: $(ENGINE)/route.stamp | $(ENGINE)/5_cts.odb
	$(call layout,pc_engine,route,$(ENGINE)/6_route.log)

$(ENGINE)/7_eco.odb: $(ENGINE)/eco.stamp | $(ENGINE)/6_route.odb
	$(call layout,pc_engine,eco,$(ENGINE)/7_eco.log)

$(ENGINE)/picture.stamp: $(ENGINE)/place.stamp FORCE
	@$(STAMP) $@ $< scripts/picture.tcl

$(ENGINE)/place.png: $(ENGINE)/picture.stamp | $(ENGINE)/4_place.odb
	$(call picture,$(ENGINE)/4_place.def,$@,$(ENGINE)/picture.log,$(ENGINE_GROUPS))

# Floorplan and scan targets
ENGINE_LEFS     := $(IHP_PLATFORM)/lef/sg13g2_tech.lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef \
                   $(foreach macro,$(ENGINE_MACROS),$(IHP_SRAM)/lef/$(macro).lef)
ENGINE_TARGETS  := utilization 0.64 tolerance 0.01 pin_edge bottom orients {R0 MX} top_layer Metal5 \
                   keep_out {} chains {clk_core {0 1 2 3 4 5}} max_chain 1200

check-pc_engine: $(ENGINE)/4_place.odb
	$(call check_floorplan,floorplan,$(ENGINE)/2_floorplan.def,$(ENGINE_LEFS),$(ENGINE_LIBS),constraints/pc_engine.sdc,$(ENGINE_TARGETS),$(ENGINE)/check_floorplan.log)
	$(call check_floorplan,placed,$(ENGINE)/4_place.def,$(ENGINE_LEFS),$(ENGINE_LIBS),constraints/pc_engine.sdc,$(ENGINE_TARGETS),$(ENGINE)/check_placed.log)

clean-pc_engine:
	rm -f $(ENGINE)/*.stamp $(ENGINE)/*.odb $(ENGINE)/*.def

FORCE:

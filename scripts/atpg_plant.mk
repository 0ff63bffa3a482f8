# ---------------------------------------------------------------------------
# atpg_plant.mk
# Planted stuck-at faults against the simulator
# ---------------------------------------------------------------------------

.PHONY: check-atpg-faults check-atpg-faults-bad check-atpg-faults-kit check-atpg-faults-kit-bad check-atpg-faults-both

PLANT_STUBS                  := $(BUILD)/atpg_plant
PLANT_KIT                    := $(BUILD)/atpg_plant_kit
PLANT                        ?= $(PLANT_STUBS)
PLANT_SEED                   := 153
PLANT_JOBS                   := 4

# A fault that must stay undetected runs every capture pattern, about a
# minute at the top, so the top's draw holds fewer of them.
PLANT_COUNT_pc_engine        := 150
PLANT_COUNT_rosebud_das      := 60
PLANT_UNDETECTED_pc_engine   := 0.33
PLANT_UNDETECTED_rosebud_das := 0.2

PLANT_FAULTS_pc_engine       ?= $(ATPG)/pc_engine/kept/faults.txt
PLANT_FAULTS_rosebud_das     ?= $(ATPG)/rosebud_das/kept/faults.txt
PLANT_PATTERNS_pc_engine     ?= $(ATPG)/pc_engine/kept/patterns.txt
PLANT_PATTERNS_rosebud_das   ?= $(ATPG)/rosebud_das/kept/patterns.txt
PLANT_STIL_pc_engine         ?= $(STUCK_STIL_pc_engine)
PLANT_STIL_rosebud_das       ?= $(STUCK_STIL_rosebud_das)

PLANT_NETLIST_pc_engine      := --netlist $(SIM_ENGINE_FINAL)
PLANT_NETLIST_rosebud_das    := --netlist $(SIM_TOP_FINAL) --engine $(SIM_ENGINE_FINAL)
PLANT_CLOCKS_pc_engine       := clk_core
PLANT_CLOCKS_rosebud_das     := clk_core clk_cfg

# The chain and capture benches take SRAMs whose read data is unknown, as
# the pattern generator's fault model has them, since the kit's models
# return data written during shift and would show detections that the
# generator never claims. The stuck-at STIL's own bench keeps the kit's.
# PLANT_SRAMS=kit takes the kit's models for the cross-check of
# check-atpg-faults-kit.
PLANT_SRAMS                  ?= stubs
ifeq ($(PLANT_SRAMS),kit)
PLANT_MODELS                 := $(SIM_IHP_MODELS)
else ifeq ($(PLANT_SRAMS),stubs)
PLANT_MODELS                 := $(SIM_IHP_CELLS)/sg13g2_udp.v $(SIM_IHP_CELLS)/sg13g2_stdcell.v $(PLANT_STUBS)/sram_stubs.v
else
$(error PLANT_SRAMS is stubs or kit, not $(PLANT_SRAMS))
endif

$(PLANT_STUBS)/sram_stubs.v: $(ATPG)/rosebud_das/model.txt atpg/sram_stubs.py
	mkdir -p $(@D)
	$(PYTHON) atpg/sram_stubs.py $< -o $@

# $(call plant_netlist,LEVEL,FOLDER,OPTIONS): the planted copy and its table
plant_netlist = \
    rm -rf $(2) && mkdir -p $(2) && \
    $(PYTHON) atpg/plant.py $(1) $(PLANT_NETLIST_$(1)) --models $(SIM_IHP_CELLS)/sg13g2_stdcell.v \
        --faults $(PLANT_FAULTS_$(1)) --count $(PLANT_COUNT_$(1)) --undetected $(PLANT_UNDETECTED_$(1)) --seed $(PLANT_SEED) \
        --table $(2)/plants.txt --flops $(2)/flops.txt -o $(2)/plant.v --bare $(2)/plant_bare.v $(3)

# $(call plant_bench,FOLDER,BENCH,FLOPS): the simulator command of one bench,
# with the flops that load in parallel or the plain ones
plant_bench = \
    '$(call simulator_command,$(PLANT_MODELS) $(1)/plant.v $(1)/plant_$(3).v $(1)/$(2)_tb.sv,plant_tb,$(1)/image_$(2))'

# $(call plant_stil,LEVEL,FOLDER): the stuck-at STIL bench on the copy with
# the kit's flops, and its simulator command
plant_stil = \
    $(PYTHON) atpg/stil_bench.py $(1) --netlist $(firstword $(filter-out --netlist,$(PLANT_NETLIST_$(1)))) \
        --patterns $(PLANT_STIL_$(1)) --mode parallel --load model -o $(2)/stil/stuck_tb.sv
plant_stil_command = \
    '$(call simulator_command_over,$(1)/stil/flop_models.v $(STUCK_MODELS) $(1)/plant_bare.v $(1)/stil/stuck_tb.sv,stuck_tb,$(1)/image_stil,$(STUCK_KIT_CELLS))'

# $(call plant_check,LEVEL,FOLDER,LOG,OPTIONS)
plant_check = \
    $(PYTHON) atpg/crosscheck.py $(1) --netlist $(firstword $(filter-out --netlist,$(PLANT_NETLIST_$(1)))) \
        --stil $(SCAN_PATTERNS)/$(1).stil --patterns $(PLANT_PATTERNS_$(1)) --clocks $(PLANT_CLOCKS_$(1)) \
        --flops $(2)/flops.txt --folder $(2) --jobs $(PLANT_JOBS) --chain-command $(call plant_bench,$(2),chain,plain) \
        --capture-command $(call plant_bench,$(2),capture,load) $(4) > $(3) 2>&1

# $(call plant_verdict,LOG)
plant_verdict = \
    status=$$?; grep -hE '^(crosscheck.py|plant.py|stil_bench.py|no fault|ATPG FAULTS)' $(1); \
    test $$status -eq 0 && grep -q '^ATPG FAULTS PASS' $(1)

# Each level's draw runs the chain test serially and the capture patterns
# in parallel with every fault selected in turn from one compiled image. A
# DT fault also runs the stuck-at STIL at the pattern that names it.
check-atpg-faults: $(foreach level,pc_engine rosebud_das,$(PLANT_FAULTS_$(level)) $(PLANT_PATTERNS_$(level))) $(PLANT_STUBS)/sram_stubs.v \
        $(BUILD)/rosebud_das/7_eco.odb $(SIM_ENGINE_ODB)
	@mkdir -p $(PLANT)
	@start=$$(date +%s); \
	$(call plant_netlist,pc_engine,$(PLANT)/pc_engine) && $(call plant_stil,pc_engine,$(PLANT)/pc_engine) && \
	$(call plant_check,pc_engine,$(PLANT)/pc_engine,$(PLANT)/pc_engine.log,--table $(PLANT)/pc_engine/plants.txt \
	    --stil-command $(call plant_stil_command,$(PLANT)/pc_engine)); \
	$(call plant_verdict,$(PLANT)/pc_engine.log); \
	engine=$$?; $(call plant_netlist,rosebud_das,$(PLANT)/rosebud_das) && $(call plant_stil,rosebud_das,$(PLANT)/rosebud_das) && \
	$(call plant_check,rosebud_das,$(PLANT)/rosebud_das,$(PLANT)/rosebud_das.log,--table $(PLANT)/rosebud_das/plants.txt \
	    --stil-command $(call plant_stil_command,$(PLANT)/rosebud_das)); \
	$(call plant_verdict,$(PLANT)/rosebud_das.log); \
	top=$$?; echo "check-atpg-faults: $$(( $$(date +%s) - start )) s"; \
	test $$engine -eq 0 && test $$top -eq 0

# The engine with the draw's first DT fault tied for good: its capture
# patterns must fail, where the same patterns pass on the copy with no
# fault selected.
check-atpg-faults-bad: $(PLANT_FAULTS_pc_engine) $(PLANT_PATTERNS_pc_engine) $(PLANT_STUBS)/sram_stubs.v $(SIM_ENGINE_ODB)
	@mkdir -p $(PLANT)
	$(call plant_netlist,pc_engine,$(PLANT)/bad_clean)
	$(call plant_netlist,pc_engine,$(PLANT)/bad,--permanent DT)
	@$(call plant_check,pc_engine,$(PLANT)/bad_clean,$(PLANT)/bad_clean.log,--patterns-only); \
	status=$$?; grep -hE '^(crosscheck.py|no fault|ATPG PATTERNS)' $(PLANT)/bad_clean.log; \
	test $$status -eq 0 && grep -q '^ATPG PATTERNS PASS' $(PLANT)/bad_clean.log
	@$(call plant_check,pc_engine,$(PLANT)/bad,$(PLANT)/bad.log,--patterns-only); \
	status=$$?; grep -hE '^(crosscheck.py|no fault|ATPG PATTERNS)' $(PLANT)/bad.log; \
	if [ $$status -ne 0 ] && grep -q '^ATPG PATTERNS FAIL' $(PLANT)/bad.log; then \
	    echo "check-atpg-faults-bad: the engine with $$(sed -n 's/.*; fault \(.*\) tied$$/\1/p' $(PLANT)/bad/plant.v | head -1) tied rejected, as it must be"; \
	else \
	    echo "check-atpg-faults-bad: the engine with a DT fault tied was not rejected"; false; \
	fi

# ---------------------------------------------------------------------------
# The kit's SRAM models
# ---------------------------------------------------------------------------

# The same draw with the kit's SRAM models in the chain and capture benches.
# The kit's models read back data written during shift and capture, which
# the generator takes as unknown, so a fault of a class that is not
# detected may show detected here. Each level's log is then held to the
# stand-ins' run of the same draw: a difference must be such a fault, which
# agreed with the stand-ins, and any other is a failure.
PLANT_KIT_LEVELS             := pc_engine rosebud_das

check-atpg-faults-kit: $(foreach level,$(PLANT_KIT_LEVELS),$(PLANT_STUBS)/$(level).log)
	-@$(MAKE) --no-print-directory check-atpg-faults PLANT=$(PLANT_KIT) PLANT_SRAMS=kit
	@failed=0; \
	for level in $(PLANT_KIT_LEVELS); do \
	    $(PYTHON) atpg/kit_compare.py $$level --stubs $(PLANT_STUBS)/$$level.log --kit $(PLANT_KIT)/$$level.log \
	        || failed=1; \
	done; \
	test $$failed -eq 0

$(PLANT_STUBS)/%.log:
	@echo "check-atpg-faults-kit: no $@, run make check-atpg-faults first"; false

# The stand-ins' engine log against itself with one DT fault marked as
# differing, which must be refused
check-atpg-faults-kit-bad: $(PLANT_STUBS)/pc_engine.log
	@rm -rf $(PLANT_KIT)/bad && mkdir -p $(PLANT_KIT)/bad
	@awk '!done && $$3 == "DT" && $$6 == "agrees" { sub(/agrees /, "DIFFERS"); done = 1 } { print }' \
	    $(PLANT_STUBS)/pc_engine.log > $(PLANT_KIT)/bad/pc_engine.log
	@if cmp -s $(PLANT_STUBS)/pc_engine.log $(PLANT_KIT)/bad/pc_engine.log; then \
	    echo "check-atpg-faults-kit-bad: the spoiled log is unchanged"; exit 1; fi
	@if $(PYTHON) atpg/kit_compare.py pc_engine --stubs $(PLANT_STUBS)/pc_engine.log --kit $(PLANT_KIT)/bad/pc_engine.log \
	        > $(PLANT_KIT)/bad/compare.log 2>&1; then \
	    cat $(PLANT_KIT)/bad/compare.log; echo "check-atpg-faults-kit-bad: a DT fault that differs was not refused"; false; \
	else \
	    grep -E '^(unexplained|ATPG KIT)' $(PLANT_KIT)/bad/compare.log; \
	    echo "check-atpg-faults-kit-bad: a DT fault that differs refused, as it must be"; \
	fi

# The stand-ins' draw, then the kit's models on the same draw, in one job
check-atpg-faults-both: check-atpg-faults
	@$(MAKE) --no-print-directory check-atpg-faults-kit check-atpg-faults-kit-bad

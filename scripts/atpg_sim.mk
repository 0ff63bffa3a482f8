# ---------------------------------------------------------------------------
# atpg_sim.mk
# Stuck-at STIL patterns on the routed netlists
# ---------------------------------------------------------------------------

.PHONY: check-stuck-patterns-pc_engine check-stuck-patterns-rosebud_das check-stuck-patterns-bad

# The models, netlists and log folder are those of sim_checks.mk, which the
# Makefile includes first.
STUCK_SCRATCH              := $(BUILD)/h_sim/stuck
STUCK_CHAINS               := tests/cases/scan
STUCK_STIL_pc_engine       ?= $(ATPG_KEPT)/pc_engine_stuck.stil
STUCK_STIL_rosebud_das     ?= $(ATPG_KEPT)/rosebud_das_stuck.stil
STUCK_NETLISTS_pc_engine   := $(SIM_ENGINE_FINAL)
STUCK_NETLISTS_rosebud_das := $(SIM_TOP_FINAL) $(SIM_ENGINE_FINAL)

# Patterns a simulator run. Memory grows by about 25 MB a pattern at the flat
# top, so its parallel load runs in batches of 100, 4 GB each.
STUCK_BATCH_pc_engine      ?= 1000
STUCK_BATCH_rosebud_das    ?= 100

# Engine patterns also run on the kit's own flop model, forced
STUCK_FORCED               ?= 100

# The bench's scan flop takes the place of the kit's, whose cell file
# supplies every other cell
STUCK_KIT_CELLS            := $(SIM_IHP_CELLS)/sg13g2_stdcell.v
STUCK_MODELS               := $(filter-out $(STUCK_KIT_CELLS),$(SIM_IHP_MODELS))

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# $(call stuck_bench,LEVEL,STIL,FOLDER,OPTIONS)
stuck_bench = \
    rm -rf $(3) && mkdir -p $(3) $(SIM_OUT) && \
    $(PYTHON) atpg/stil_bench.py $(1) --netlist $(firstword $(STUCK_NETLISTS_$(1))) --patterns $(2) $(4) \
        -o $(3)/stuck_tb.sv

# $(call stuck_parallel,LEVEL,STIL,FOLDER,LOG,PLUSARGS): every pattern, in
# batches of STUCK_BATCH_LEVEL, each batch's log appended to LOG; the
# patterns passed must add up to the file's. PLUSARGS may name the batch's
# first pattern as $$first.
stuck_parallel = \
    SECONDS=0; status=1; patterns=; rm -f $(4); \
    $(call stuck_bench,$(1),$(2),$(3),--mode parallel --load model) && \
    patterns=$$(sed -n 's/^ *localparam int PATTERNS = \([0-9]*\);/\1/p' $(3)/stuck_tb.sv) && \
    test -n "$$patterns" && status=0 && touch $(4) && \
    for first in $$(seq 0 $(STUCK_BATCH_$(1)) $$((patterns - 1))); do \
        $(call simulate_over,$(3)/flop_models.v $(STUCK_MODELS) $(STUCK_NETLISTS_$(1)) $(3)/stuck_tb.sv,$(STUCK_KIT_CELLS),stuck_tb,$(3)/batch_$$first.log,+first=$$first +count=$(STUCK_BATCH_$(1)) $(5)) || status=1; \
        cat $(3)/batch_$$first.log >> $(4); \
    done; \
    grep -hE '^(ERROR|STUCK )' $(4) | head -40; \
    passed=$$(awk '/^STUCK PASS parallel/ { sum += $$4 } END { print sum + 0 }' $(4) 2>/dev/null || echo 0); \
    values=$$(awk '/^STUCK PASS parallel/ { sum += $$8 } END { print sum + 0 }' $(4) 2>/dev/null || echo 0); \
    if [ $$status -eq 0 ] && [ "$$passed" -eq "$$patterns" ] && ! grep -qE '^ERROR|STUCK FAIL' $(4); then \
        echo "STUCK PASS parallel $(1): $$passed of $$patterns patterns, $$values flop values compared, in $$SECONDS s" | tee -a $(4); \
    else \
        echo "STUCK FAIL parallel $(1): $$passed of $${patterns:-?} patterns passed in $$SECONDS s" | tee -a $(4); false; \
    fi

# $(call stuck_forced,LEVEL,STIL,FOLDER,LOG,DUMP): the first STUCK_FORCED
# patterns with the kit's flop model, its mux output forced to each load,
# and every captured state the same, X included, as in the parallel run's
# DUMP
stuck_forced = \
    SECONDS=0; rm -f $(4); \
    $(call stuck_bench,$(1),$(2),$(3),--mode parallel --load force) && \
    $(call simulate,$(SIM_IHP_MODELS) $(STUCK_NETLISTS_$(1)) $(3)/stuck_tb.sv,stuck_tb,$(4),+count=$(STUCK_FORCED) +dump=$(3)/forced.dump); \
    $(call stuck_verdict,$(4),$(1) forced) && \
    compared=$$(wc -l < $(3)/forced.dump) && test $$compared -gt 0 && \
    if head -n $$compared $(5) | cmp -s - $(3)/forced.dump; then \
        echo "STUCK PASS flop models: the bench's and the kit's capture the same states in $$compared patterns"; \
    else echo "STUCK FAIL flop models: the bench's and the kit's capture different states"; false; fi

# $(call stuck_serial,LEVEL,STIL,FOLDER,LOG): the sample shifted through the ports
stuck_serial = \
    SECONDS=0; rm -f $(4); \
    $(call stuck_bench,$(1),$(2),$(3),--mode serial) && \
    $(call simulate,$(SIM_IHP_MODELS) $(STUCK_NETLISTS_$(1)) $(3)/stuck_tb.sv,stuck_tb,$(4)); \
    $(call stuck_verdict,$(4),$(1) serial)

# $(call stuck_verdict,LOG,RUN): the simulator's exit and the bench's PASS line
stuck_verdict = \
    status=$$?; grep -hE '^(ERROR|STUCK )' $(1) | head -40; \
    if [ $$status -eq 0 ] && grep -q '^STUCK PASS' $(1) && ! grep -qE '^ERROR|STUCK FAIL' $(1); then \
        echo "STUCK PASS $(2) in $$SECONDS s"; else echo "STUCK FAIL $(2) in $$SECONDS s"; false; fi

# $(call stuck_rejects,LOG,WHAT): the run must fail on its own verdict
stuck_rejects = \
    status=$$?; grep -hE 'STUCK (PASS|FAIL)' $(1) | head -5; \
    if [ $$status -ne 0 ] && grep -q 'STUCK FAIL' $(1); then echo "check-stuck-patterns-bad: $(2) rejected, as it must be"; \
    else echo "check-stuck-patterns-bad: $(2) was not rejected"; false; fi

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check-stuck-patterns-pc_engine: $(SIM_ENGINE_ODB) $(STUCK_STIL_pc_engine)
	$(call stuck_parallel,pc_engine,$(STUCK_STIL_pc_engine),$(STUCK_SCRATCH)/pc_engine_parallel,$(SIM_OUT)/stuck_pc_engine_parallel.log,+dump=$(STUCK_SCRATCH)/pc_engine_parallel/batch_$$first.dump); \
	parallel=$$?; \
	$(call stuck_forced,pc_engine,$(STUCK_STIL_pc_engine),$(STUCK_SCRATCH)/pc_engine_forced,$(SIM_OUT)/stuck_pc_engine_forced.log,$(STUCK_SCRATCH)/pc_engine_parallel/batch_0.dump); \
	forced=$$?; \
	$(call stuck_serial,pc_engine,$(STUCK_STIL_pc_engine),$(STUCK_SCRATCH)/pc_engine_serial,$(SIM_OUT)/stuck_pc_engine_serial.log) && \
	test $$parallel -eq 0 && test $$forced -eq 0

check-stuck-patterns-rosebud_das: $(BUILD)/rosebud_das/7_eco.odb $(SIM_ENGINE_ODB) $(STUCK_STIL_rosebud_das)
	$(call stuck_parallel,rosebud_das,$(STUCK_STIL_rosebud_das),$(STUCK_SCRATCH)/rosebud_das_parallel,$(SIM_OUT)/stuck_rosebud_das_parallel.log); \
	parallel=$$?; \
	$(call stuck_serial,rosebud_das,$(STUCK_STIL_rosebud_das),$(STUCK_SCRATCH)/rosebud_das_serial,$(SIM_OUT)/stuck_rosebud_das_serial.log) && \
	test $$parallel -eq 0

# The engine's file with the first known value of pattern 0's unload flipped,
# in both modes, and the writer on a chain file with two cells swapped
STUCK_BAD                  := $(STUCK_SCRATCH)/bad

check-stuck-patterns-bad: $(SIM_ENGINE_ODB) $(STUCK_STIL_pc_engine) $(ATPG)/pc_engine/kept/patterns.txt
	rm -rf $(STUCK_BAD) $(SIM_OUT)/stuck_bad_*.log && mkdir -p $(STUCK_BAD) $(SIM_OUT)
	$(PYTHON) atpg/stil_spoil.py --flip $(STUCK_STIL_pc_engine) -o $(STUCK_BAD)/flipped.stil
	$(call stuck_bench,pc_engine,$(STUCK_BAD)/flipped.stil,$(STUCK_BAD)/parallel,--mode parallel --load model) && \
	$(call simulate_over,$(STUCK_BAD)/parallel/flop_models.v $(STUCK_MODELS) $(STUCK_NETLISTS_pc_engine) $(STUCK_BAD)/parallel/stuck_tb.sv,$(STUCK_KIT_CELLS),stuck_tb,$(SIM_OUT)/stuck_bad_parallel.log,+count=3); \
	$(call stuck_rejects,$(SIM_OUT)/stuck_bad_parallel.log,parallel load)
	$(call stuck_bench,pc_engine,$(STUCK_BAD)/flipped.stil,$(STUCK_BAD)/serial,--mode serial) && \
	$(call simulate,$(SIM_IHP_MODELS) $(STUCK_NETLISTS_pc_engine) $(STUCK_BAD)/serial/stuck_tb.sv,stuck_tb,$(SIM_OUT)/stuck_bad_serial.log); \
	$(call stuck_rejects,$(SIM_OUT)/stuck_bad_serial.log,serial shift)
	$(PYTHON) atpg/stil_spoil.py --swap $(STUCK_CHAINS)/pc_engine.stil -o $(STUCK_BAD)/swapped.stil
	$(PYTHON) atpg/stil.py pc_engine --patterns $(ATPG)/pc_engine/kept/patterns.txt --model $(ATPG)/pc_engine/model.txt \
	    --chain-stil $(STUCK_BAD)/swapped.stil -o $(STUCK_BAD)/swapped_stuck.stil > $(SIM_OUT)/stuck_bad_writer.log 2>&1; \
	status=$$?; cat $(SIM_OUT)/stuck_bad_writer.log; \
	if [ $$status -ne 0 ] && grep -q 'chain 0 of the model differs' $(SIM_OUT)/stuck_bad_writer.log && \
	        [ ! -e $(STUCK_BAD)/swapped_stuck.stil ]; then \
	    echo "check-stuck-patterns-bad: writer on swapped cells rejected, as it must be"; \
	else echo "check-stuck-patterns-bad: writer on swapped cells was not rejected"; false; fi

# ---------------------------------------------------------------------------
# atpg.mk
# Stuck-at patterns and coverage of the routed netlists
# ---------------------------------------------------------------------------

.PHONY: atpg atpg-bin atpg-rules atpg-unit atpg-chain atpg-chain-start atpg-chain-wait atpg-chain-checks atpg-placed \
        check-chain-simulators check-atpg-rules-bad check-atpg-coverage \
        check-atpg-coverage-pc_engine check-atpg-coverage-rosebud_das check-atpg-coverage-bad

ATPG             := $(BUILD)/atpg
ATPG_BIN         := $(BUILD)/atpg/bin
ATPG_CXX         := g++ -std=c++17 -O2 -pthread -Wall -Wextra
ATPG_SEED        := 1
ATPG_LEVELS      := pc_engine rosebud_das
ATPG_KEPT        := tests/cases/scan

# make atpg-placed runs this file again with ATPG_STAGE=placed, on the
# netlists written from the placed DEFs and into a folder of its own
ATPG_STAGE       ?= final
ATPG_PLACED      := $(BUILD)/atpg_placed
ifeq ($(ATPG_STAGE),placed)
ATPG             := $(ATPG_PLACED)
ATPG_NETLIST_pc_engine   := $(ATPG_PLACED)/netlists/pc_engine.v
ATPG_NETLIST_rosebud_das := $(ATPG_PLACED)/netlists/rosebud_das.v
ATPG_CHAIN_FILES         := $(ATPG_PLACED)/netlists
else ifeq ($(ATPG_STAGE),final)
ATPG_NETLIST_pc_engine   := $(ENGINE)/final.v
ATPG_NETLIST_rosebud_das := $(TOP)/final.v
ATPG_CHAIN_FILES         := $(ATPG_KEPT)
else
$(error ATPG_STAGE is final or placed, not $(ATPG_STAGE))
endif

# Redundant faults that the coverage check proves again, a level
ATPG_PROVE       := 100

# Backtrack limit of the second pass over the faults still aborted. The
# coverage check proves redundant faults again at the same limit. On
# 1.5.3's flat top 100,000 left 170 of 226 aborted or undecided faults in
# 131 s of generation, and 1,000,000 left 75 in 621 s.
ATPG_BACKTRACKS_SECOND := 100000

# STIL size budget in bytes, set before generation: release 1.5.3's files
# (4.0 and 43.0 MB) and half as much again for the test logic's flops and
# the patterns they add. The writer fails a file over it.
STIL_BUDGET_pc_engine   := 6000000
STIL_BUDGET_rosebud_das := 64000000

# ---------------------------------------------------------------------------
# Binaries
# ---------------------------------------------------------------------------

ATPG_SOURCES     := $(filter-out atpg/src/chainsim.cpp atpg/src/chainpar.cpp,$(wildcard atpg/src/*.cpp))
CHAIN_SOURCES    := atpg/src/chainsim.cpp atpg/src/model.cpp

$(ATPG_BIN)/sources.stamp: FORCE
	@$(STAMP) $@ --text '$(ATPG_CXX) $(ATPG_REVISION)' $(wildcard atpg/src/*.cpp atpg/src/*.h)

# The generator names in its report the last commit of its sources
ATPG_REVISION    := $(shell git log -1 --format=%h -- atpg/src 2>/dev/null)

$(ATPG_BIN)/atpg: $(ATPG_BIN)/sources.stamp
	$(ATPG_CXX) -DATPG_REVISION='"$(or $(ATPG_REVISION),unknown)"' -o $@ $(ATPG_SOURCES)

# The chain simulator has a stamp of its own sources, so that a change to
# the generator alone never reruns the chain tests.
ifneq ($(ATPG_CHAIN_TAKEN),1)
$(ATPG_BIN)/chain_sources.stamp: FORCE
	@$(STAMP) $@ --text '$(ATPG_CXX)' $(CHAIN_SOURCES) atpg/src/model.h

$(ATPG_BIN)/chainsim: $(ATPG_BIN)/chain_sources.stamp
	$(ATPG_CXX) -o $@ $(CHAIN_SOURCES)
endif

$(ATPG_BIN)/chainpar: $(ATPG_BIN)/sources.stamp
	$(ATPG_CXX) -o $@ atpg/src/chainpar.cpp atpg/src/model.cpp

atpg-bin: $(ATPG_BIN)/atpg $(ATPG_BIN)/chainsim $(ATPG_BIN)/chainpar

# The generator's cases on hand-made models, the model writer and rule check
# on a hand-made netlist of the test logic, and the chain simulator's known
# answers, each with inputs that must fail
atpg-unit: atpg-bin
	PYTHON=$(PYTHON) atpg/tests/run_tests.sh $(ATPG_BIN)/atpg $(ATPG)/tests $(IHP_CELLS_SLOW)
	$(PYTHON) atpg/chain_cases.py --bin $(ATPG_BIN)/chainsim --work $(ATPG)/chain_cases

# ---------------------------------------------------------------------------
# Models, scan rules, fault lists and chain test
# ---------------------------------------------------------------------------

ATPG_LIBS_pc_engine    := $(ENGINE_LIBS)
ATPG_LIBS_rosebud_das  := $(IHP_CELLS_SLOW) $(filter-out $(IHP_CELLS_SLOW),$(sort $(ENGINE_LIBS) $(TOP_LIBS)))
ATPG_NETS_pc_engine    := $(ATPG_NETLIST_pc_engine) $(ENGINE)/4_place.log
ATPG_NETS_rosebud_das  := $(ATPG_NETLIST_rosebud_das) $(TOP)/4_place.log $(ATPG_NETLIST_pc_engine) $(ENGINE)/4_place.log
ATPG_MODEL_pc_engine   := --netlist $(ATPG_NETLIST_pc_engine) --log $(ENGINE)/4_place.log
ATPG_MODEL_rosebud_das := --netlist $(ATPG_NETLIST_rosebud_das) --log $(TOP)/4_place.log \
                          --partition $(ATPG_NETLIST_pc_engine) $(ENGINE)/4_place.log \
                          --clocks clk_core clk_cfg --resets rst_core_n rst_cfg_n
ATPG_RULES_pc_engine   := --log $(ENGINE)/4_place.log
ATPG_RULES_rosebud_das := --log $(TOP)/4_place.log --resets rst_core_n rst_cfg_n \
                          $(foreach engine,0 1 2 3,--partition u_engine$(engine) $(ENGINE)/4_place.log)

# $(call replace_if_changed,FILE): FILE.new takes FILE's place where the
# content differs, so that later steps keep their dates otherwise
replace_if_changed = if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi

# $(call atpg_level,LEVEL)
define atpg_level
$(ATPG)/$(1)/model.stamp: $$(ATPG_NETS_$(1)) FORCE
	@$$(STAMP) $$@ --text '$$(ATPG_MODEL_$(1)) $$(ATPG_LIBS_$(1))' $$(ATPG_NETS_$(1)) \
	    atpg/model.py atpg/liberty.py scripts/scan_patterns.py

$(ATPG)/$(1)/model.txt: $(ATPG)/$(1)/model.stamp
	$$(PYTHON) atpg/model.py $(1) $$(ATPG_MODEL_$(1)) $$(addprefix --liberty ,$$(ATPG_LIBS_$(1))) -o $$@.new
	@$$(call replace_if_changed,$$@)

$(ATPG)/$(1)/rules.txt: $(ATPG)/$(1)/model.txt atpg/rules.py
	$$(PYTHON) atpg/rules.py $(1) --model $$< $$(ATPG_RULES_$(1)) -o $$@.new
	@$$(call replace_if_changed,$$@)
	@cat $$@

$(ATPG)/$(1)/faults0.txt: $(ATPG)/$(1)/model.txt $(ATPG)/$(1)/rules.txt $(ATPG_BIN)/atpg
	$(ATPG_BIN)/atpg faults $$< -o $$@.new
	@$$(call replace_if_changed,$$@)

$(ATPG)/$(1)/vectors.txt: $(ATPG)/$(1)/model.txt $(ATPG_CHAIN_FILES)/$(1).stil atpg/chain_vectors.py
	$$(PYTHON) atpg/chain_vectors.py $(1) --stil $(ATPG_CHAIN_FILES)/$(1).stil --model $$< -o $$@.new
	@$$(call replace_if_changed,$$@)

$(ATPG)/$(1)/record/patterns.txt: $(ATPG)/$(1)/model.txt $(ATPG)/$(1)/faults0.txt $(ATPG)/$(1)/chain_detected.txt \
        $(ATPG_BIN)/atpg
	rm -rf $(ATPG)/$(1)/record
	$(ATPG_BIN)/atpg generate $$< --faults $(ATPG)/$(1)/faults0.txt --chain $(ATPG)/$(1)/chain_detected.txt \
	    --threads $(THREADS) --seed $(ATPG_SEED) --second-backtracks $(ATPG_BACKTRACKS_SECOND) \
	    -o $(ATPG)/$(1)/record

$(ATPG)/$(1)/access/patterns.txt: $(ATPG)/$(1)/model.txt $(ATPG)/$(1)/faults0.txt $(ATPG)/$(1)/chain_detected.txt \
        $(ATPG_BIN)/atpg
	rm -rf $(ATPG)/$(1)/access
	$(ATPG_BIN)/atpg generate $$< --faults $(ATPG)/$(1)/faults0.txt --chain $(ATPG)/$(1)/chain_detected.txt \
	    --threads $(THREADS) --seed $(ATPG_SEED) --second-backtracks $(ATPG_BACKTRACKS_SECOND) --access \
	    -o $(ATPG)/$(1)/access

$(ATPG)/$(1)/kept/patterns.txt: $(ATPG_KEPT)/$(1)_stuck.stil $(ATPG)/$(1)/model.txt atpg/stil_patterns.py atpg/stil_bench.py
	mkdir -p $$(@D)
	$$(PYTHON) atpg/stil_patterns.py $(1) --stil $$< --model $(ATPG)/$(1)/model.txt -o $$@

$(ATPG)/$(1)/kept/faults.txt: $(ATPG_KEPT)/$(1)_faults.txt.gz
	mkdir -p $$(@D)
	gzip -dc $$< > $$@

$(ATPG)/$(1)/record/$(1)_stuck.stil: $(ATPG)/$(1)/record/patterns.txt atpg/stil.py
	$$(PYTHON) atpg/stil.py $(1) --patterns $$< --model $(ATPG)/$(1)/model.txt \
	    --chain-stil $(ATPG_CHAIN_FILES)/$(1).stil --netlist $$(filter %.v,$$(ATPG_NETS_$(1))) \
	    --max-bytes $(STIL_BUDGET_$(1)) -o $$@
endef
# The background chain tests take these files as they stand
ifneq ($(ATPG_CHAIN_TAKEN),1)
$(foreach level,$(ATPG_LEVELS),$(eval $(call atpg_level,$(level))))
endif

# Chain test threads. The flat run is the longest of the stuck-at checks and
# runs beside the sign-off, so it takes two jobs' share.
CHAIN_THREADS_pc_engine     ?= $(THREADS)
CHAIN_THREADS_rosebud_das   ?= 8

# A chain list keeps its date where a run gives it again unchanged, so a
# stamp beside it records the run. Otherwise a list older than a rebuilt
# input would be simulated again at every make.
chain_list = @test -e $(1) || { rm -f $(2); echo "$(1) is missing, make again"; false; }

# The engine's chain test simulated on its own model
$(ATPG)/pc_engine/chain_detected.txt: $(ATPG)/pc_engine/chain_detected.stamp
	$(call chain_list,$@,$<)

$(ATPG)/pc_engine/chain_detected.stamp: $(ATPG)/pc_engine/model.txt $(ATPG)/pc_engine/vectors.txt \
        $(ATPG)/pc_engine/faults0.txt $(ATPG_BIN)/chainsim
	$(ATPG_BIN)/chainsim $< $(ATPG)/pc_engine/vectors.txt --faults $(ATPG)/pc_engine/faults0.txt \
	    --threads $(CHAIN_THREADS_pc_engine) -o $(@:.stamp=.txt).new
	@$(call replace_if_changed,$(@:.stamp=.txt))
	@touch $@

# The top's: the engine run's detections carried over to each engine's
# faults, on streams proven equal, and every other candidate simulated flat
$(ATPG)/rosebud_das/candidates.txt: $(ATPG)/rosebud_das/faults0.txt $(ATPG)/rosebud_das/vectors.txt \
        $(ATPG)/pc_engine/chain_detected.txt atpg/chain_transfer.py
	$(PYTHON) atpg/chain_transfer.py split --engine-vectors $(ATPG)/pc_engine/vectors.txt \
	    --top-vectors $(ATPG)/rosebud_das/vectors.txt --engine-faults $(ATPG)/pc_engine/faults0.txt \
	    --engine-chain $(ATPG)/pc_engine/chain_detected.txt --top-faults $< \
	    --candidates $@.new --transferred $(ATPG)/rosebud_das/transferred.txt
	@$(call replace_if_changed,$@)

$(ATPG)/rosebud_das/chain_own.txt: $(ATPG)/rosebud_das/chain_own.stamp
	$(call chain_list,$@,$<)

$(ATPG)/rosebud_das/chain_own.stamp: $(ATPG)/rosebud_das/model.txt $(ATPG)/rosebud_das/candidates.txt $(ATPG_BIN)/chainsim
	$(ATPG_BIN)/chainsim $< $(ATPG)/rosebud_das/vectors.txt --faults $(ATPG)/rosebud_das/candidates.txt \
	    --threads $(CHAIN_THREADS_rosebud_das) -o $(@:.stamp=.txt).new
	@$(call replace_if_changed,$(@:.stamp=.txt))
	@touch $@

$(ATPG)/rosebud_das/chain_detected.txt: $(ATPG)/rosebud_das/chain_own.txt
	$(PYTHON) atpg/chain_transfer.py merge --top-chain $< --transferred $(ATPG)/rosebud_das/transferred.txt -o $@.new
	@$(call replace_if_changed,$@)

# ---------------------------------------------------------------------------
# Chain tests beside the sign-off
# ---------------------------------------------------------------------------

CHAIN_LISTS      := $(foreach level,$(ATPG_LEVELS),$(ATPG)/$(level)/chain_detected.txt)
CHAIN_INPUTS     := $(foreach level,$(ATPG_LEVELS),$(ATPG)/$(level)/model.txt $(ATPG)/$(level)/vectors.txt \
                        $(ATPG)/$(level)/faults0.txt) $(ATPG_BIN)/chainsim
CHAIN_BACKGROUND := $(ATPG)/chain_background

# The checks that read the chain lists, which the sign-off runs after its
# pairs
ATPG_CHAIN_CHECKS := check-atpg-coverage check-atpg-coverage-bad

atpg-chain: $(CHAIN_LISTS)
	@for list in $(CHAIN_LISTS); do echo "$$list: $$(tail -1 $$list)"; done

# The inputs are built here and taken as they stand by the background make,
# which has no rule for them, so it writes the chain lists alone and never
# races another make for a file. (make -o in their place reran the chain
# tests.) It has a jobserver of its own, because the make that started it
# may end first.
atpg-chain-start: $(CHAIN_INPUTS)
	@rm -rf $(CHAIN_BACKGROUND) && mkdir -p $(CHAIN_BACKGROUND)
	@{ SECONDS=0; $(MAKE) -j1 --no-print-directory ATPG_CHAIN_TAKEN=1 atpg-chain \
	       > $(CHAIN_BACKGROUND)/make.log 2>&1; \
	   status=$$?; echo "$$status $$SECONDS" > $(CHAIN_BACKGROUND)/status; } < /dev/null > /dev/null 2>&1 & \
	echo $$! > $(CHAIN_BACKGROUND)/pid; \
	echo "atpg-chain-start: chain tests started in the background (pid $$(cat $(CHAIN_BACKGROUND)/pid)," \
	    "log $(CHAIN_BACKGROUND)/make.log)"

# Waits for the background chain tests and fails with them. With none
# started it passes, and the checks build the lists themselves.
atpg-chain-wait:
	@if [ ! -e $(CHAIN_BACKGROUND)/pid ]; then echo "atpg-chain-wait: no chain tests in the background"; exit 0; fi; \
	pid=$$(cat $(CHAIN_BACKGROUND)/pid); SECONDS=0; \
	while [ ! -e $(CHAIN_BACKGROUND)/status ] && kill -0 $$pid 2>/dev/null; do sleep 5; done; \
	rm -f $(CHAIN_BACKGROUND)/pid; \
	if [ ! -e $(CHAIN_BACKGROUND)/status ]; then \
	    tail -5 $(CHAIN_BACKGROUND)/make.log; echo "atpg-chain-wait: the chain tests ended without a status"; exit 1; fi; \
	read status seconds < $(CHAIN_BACKGROUND)/status; \
	grep -hE '^(chainsim: [0-9]+ simulated|make)' $(CHAIN_BACKGROUND)/make.log; \
	echo "atpg-chain-wait: chain tests ended with exit $$status after $$seconds s, waited $$SECONDS s"; \
	test "$$status" -eq 0

atpg-chain-checks: atpg-chain-wait
	$(MAKE) --no-print-directory $(ATPG_CHAIN_CHECKS)

# The three-valued bit-parallel simulator against the labelled one on a
# drawn sample of the engine's candidates: every detection of the first must
# be one of the second's, at the same strobe or a later one, and a list with
# one detection added must be refused.
CHAIN_CHECK      := $(ATPG)/chain_check

check-chain-simulators: $(ATPG)/pc_engine/model.txt $(ATPG)/pc_engine/vectors.txt $(ATPG)/pc_engine/faults0.txt atpg-bin
	rm -rf $(CHAIN_CHECK) && mkdir -p $(CHAIN_CHECK)
	$(PYTHON) atpg/chainpar_compare.py sample $(ATPG)/pc_engine/faults0.txt --count 300 --seed $(ATPG_SEED) \
	    -o $(CHAIN_CHECK)/sample.txt
	$(ATPG_BIN)/chainsim $(ATPG)/pc_engine/model.txt $(ATPG)/pc_engine/vectors.txt --faults $(CHAIN_CHECK)/sample.txt \
	    --threads $(THREADS) -o $(CHAIN_CHECK)/labelled.txt
	$(ATPG_BIN)/chainpar $(ATPG)/pc_engine/model.txt $(ATPG)/pc_engine/vectors.txt --faults $(CHAIN_CHECK)/sample.txt \
	    --threads $(THREADS) -o $(CHAIN_CHECK)/parallel.txt
	$(PYTHON) atpg/chainpar_compare.py compare --sample $(CHAIN_CHECK)/sample.txt --chainsim $(CHAIN_CHECK)/labelled.txt \
	    --chainpar $(CHAIN_CHECK)/parallel.txt
	$(PYTHON) atpg/chainpar_compare.py spoil --sample $(CHAIN_CHECK)/sample.txt --chainsim $(CHAIN_CHECK)/labelled.txt \
	    --chainpar $(CHAIN_CHECK)/parallel.txt -o $(CHAIN_CHECK)/spoiled.txt
	@if $(PYTHON) atpg/chainpar_compare.py compare --sample $(CHAIN_CHECK)/sample.txt \
	        --chainsim $(CHAIN_CHECK)/labelled.txt --chainpar $(CHAIN_CHECK)/spoiled.txt; then \
	    echo "check-chain-simulators: the spoiled list was not refused"; false; \
	else echo "check-chain-simulators: the spoiled list refused, as it must be"; fi

atpg-rules: $(foreach level,$(ATPG_LEVELS),$(ATPG)/$(level)/rules.txt)

# Every rule must reject its own spoiled model
check-atpg-rules-bad: $(foreach level,$(ATPG_LEVELS),$(ATPG)/$(level)/model.txt)
	$(PYTHON) atpg/rules.py pc_engine --model $(ATPG)/pc_engine/model.txt $(ATPG_RULES_pc_engine) --bad \
	    -o $(ATPG)/pc_engine/rules_bad.txt
	$(PYTHON) atpg/rules.py rosebud_das --model $(ATPG)/rosebud_das/model.txt $(ATPG_RULES_rosebud_das) --bad \
	    -o $(ATPG)/rosebud_das/rules_bad.txt

# ---------------------------------------------------------------------------
# Patterns of record
# ---------------------------------------------------------------------------

# Both levels' STIL, fault lists and coverage reports, written into the
# scan cases from the routed netlists
atpg: $(foreach level,$(ATPG_LEVELS),$(ATPG)/$(level)/record/$(level)_stuck.stil $(ATPG)/$(level)/access/patterns.txt)
	@for level in $(ATPG_LEVELS); do \
	    cp $(ATPG)/$$level/record/$${level}_stuck.stil $(ATPG_KEPT)/$${level}_stuck.stil; \
	    gzip -n -9 -c $(ATPG)/$$level/record/faults.txt > $(ATPG_KEPT)/$${level}_faults.txt.gz; \
	    cp $(ATPG)/$$level/record/report.txt $(ATPG_KEPT)/$${level}_coverage.txt; \
	    cp $(ATPG)/$$level/access/report.txt $(ATPG_KEPT)/$${level}_coverage_access.txt; \
	    grep -h '^summary' $(ATPG)/$$level/record/report.txt $(ATPG)/$$level/access/report.txt; \
	    awk '$$1 == $$2 && $$3 == "ND" && ($$4 == "aborted" || $$4 == "undecided") { count[$$4 " " $$9]++ } \
	         END { for (key in count) print "still " key ": " count[key] }' $(ATPG)/$$level/record/faults.txt | sort; \
	done
	@{ echo "SHA-256 of the stuck-at test views, as make atpg wrote them (paths under $(ATPG_KEPT)/)"; echo; \
	  cd $(ATPG_KEPT) && sha256sum $(foreach level,$(ATPG_LEVELS),$(level)_stuck.stil $(level)_faults.txt.gz \
	      $(level)_coverage.txt $(level)_coverage_access.txt); } > doc/release_test_views.txt
	git status --short $(ATPG_KEPT) doc/release_test_views.txt

# ---------------------------------------------------------------------------
# STIL size
# ---------------------------------------------------------------------------

.PHONY: check-stil-budget check-stil-budget-bad

check-stil-budget:
	@failed=0; \
	for level in $(ATPG_LEVELS); do \
	    file=$(ATPG_KEPT)/$${level}_stuck.stil; \
	    case $$level in pc_engine) budget=$(STIL_BUDGET_pc_engine);; rosebud_das) budget=$(STIL_BUDGET_rosebud_das);; esac; \
	    size=$$(stat -c %s $$file) || { failed=1; continue; }; \
	    if [ "$$size" -le "$$budget" ]; then echo "PASS $$file: $$size bytes, budget $$budget"; \
	    else echo "FAIL $$file: $$size bytes, over the budget of $$budget"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# The engine's kept patterns written again with a budget of half the
# committed file, which the writer must refuse
STIL_BUDGET_BAD  := $(ATPG)/stil_budget_bad

check-stil-budget-bad: $(ATPG)/pc_engine/kept/patterns.txt $(ATPG)/pc_engine/model.txt
	@rm -rf $(STIL_BUDGET_BAD) && mkdir -p $(STIL_BUDGET_BAD); \
	size=$$(stat -c %s $(ATPG_KEPT)/pc_engine_stuck.stil) || exit 1; \
	$(PYTHON) atpg/stil.py pc_engine --patterns $(ATPG)/pc_engine/kept/patterns.txt --model $(ATPG)/pc_engine/model.txt \
	    --chain-stil $(ATPG_KEPT)/pc_engine.stil --netlist $(filter %.v,$(ATPG_NETS_pc_engine)) --max-bytes $$((size / 2)) \
	    -o $(STIL_BUDGET_BAD)/pc_engine_stuck.stil \
	    > $(STIL_BUDGET_BAD)/writer.log 2>&1; \
	status=$$?; cat $(STIL_BUDGET_BAD)/writer.log; \
	if [ $$status -ne 0 ] && grep -q "^stil.py: .* over the file budget of $$((size / 2))$$" \
	        $(STIL_BUDGET_BAD)/writer.log && [ ! -e $(STIL_BUDGET_BAD)/pc_engine_stuck.stil ]; then \
	    echo "check-stil-budget-bad: a file twice its budget refused, as it must be"; \
	else echo "check-stil-budget-bad: a file twice its budget was not refused"; false; fi

# ---------------------------------------------------------------------------
# Patterns at placement
# ---------------------------------------------------------------------------

# The test logic judged before routing: both levels' netlists written from
# their placed DEFs, chain files traced in them, and the whole generation
# run on them under $(ATPG_PLACED). Nothing is copied into the scan cases.
ATPG_PLACED_LEFS_pc_engine   := $(ENGINE_LEFS)
ATPG_PLACED_LEFS_rosebud_das := $(TOP_LEFS)
ATPG_PLACED_DEF_pc_engine    := $(ENGINE)/4_place.def
ATPG_PLACED_DEF_rosebud_das  := $(TOP)/4_place.def
ATPG_PLACED_CHAINS_rosebud_das := --partition $(ATPG_PLACED)/netlists/pc_engine.v $(ENGINE)/4_place.log \
                                  --clocks clk_core clk_cfg --resets rst_core_n rst_cfg_n

define atpg_placed_level
$(ATPG_PLACED)/netlists/$(1).v: $$(ATPG_PLACED_DEF_$(1)) atpg/placed_netlist.tcl
	mkdir -p $$(@D)
	PLACED_LEFS='$$(ATPG_PLACED_LEFS_$(1))' PLACED_DEF=$$< PLACED_NETLIST=$$@.new \
	    timeout 600 $$(OPENROAD) -exit -no_splash -no_init atpg/placed_netlist.tcl > $$(@D)/$(1).log 2>&1 \
	    && test -s $$@.new || { tail -20 $$(@D)/$(1).log; rm -f $$@.new; exit 1; }
	@$$(call replace_if_changed,$$@)

$(ATPG_PLACED)/netlists/$(1).stil: $(ATPG_PLACED)/netlists/$(1).v $(foreach level,$(filter-out $(1),pc_engine),$(ATPG_PLACED)/netlists/$(level).v) \
        scripts/scan_patterns.py
	$$(PYTHON) scripts/scan_patterns.py $(1) --netlist $$< --log $(BUILD)/$(1)/4_place.log --sdc constraints/$(1).sdc \
	    --liberty $$(IHP_CELLS_SLOW) $$(ATPG_PLACED_CHAINS_$(1)) -o $$@
endef
$(foreach level,$(ATPG_LEVELS),$(eval $(call atpg_placed_level,$(level))))

atpg-placed: $(foreach level,$(ATPG_LEVELS),$(ATPG_PLACED)/netlists/$(level).v $(ATPG_PLACED)/netlists/$(level).stil)
	$(MAKE) --no-print-directory ATPG_STAGE=placed \
	    $(foreach level,$(ATPG_LEVELS),$(ATPG_PLACED)/$(level)/record/$(level)_stuck.stil $(ATPG_PLACED)/$(level)/access/patterns.txt)
	@for level in $(ATPG_LEVELS); do \
	    grep -h '^summary' $(ATPG_PLACED)/$$level/record/report.txt $(ATPG_PLACED)/$$level/access/report.txt \
	        | sed "s/^summary */$$level: /"; \
	    awk '$$1 == $$2 && $$3 == "ND" && ($$4 == "aborted" || $$4 == "undecided") { count[$$4 " " $$9]++ } \
	         END { for (key in count) print "still " key ": " count[key] }' $(ATPG_PLACED)/$$level/record/faults.txt | sort; \
	done

# ---------------------------------------------------------------------------
# Coverage as committed
# ---------------------------------------------------------------------------

# $(call atpg_check,LEVEL,FOLDER,PATTERNS,FAULTS): the patterns fault-simulated
# with the chain test found again, every fault held to the list
atpg_check = \
    $(ATPG_BIN)/atpg check $(ATPG)/$(1)/model.txt --faults $(4) --patterns $(3) \
        --chain $(ATPG)/$(1)/chain_detected.txt --prove $(ATPG_PROVE) --backtracks $(ATPG_BACKTRACKS_SECOND) \
        --seed $(ATPG_SEED) --threads $(THREADS) \
        > $(2)/check.log 2>&1; \
    status=$$?; grep -hE '^(difference|patterns|detections|untestable|run time|ATPG CHECK)' $(2)/check.log; \
    test $$status -eq 0 && grep -q '^ATPG CHECK PASS' $(2)/check.log

define atpg_coverage
check-atpg-coverage-$(1): $(ATPG)/$(1)/kept/patterns.txt $(ATPG)/$(1)/kept/faults.txt $(ATPG)/$(1)/chain_detected.txt \
        $(ATPG_BIN)/atpg
	@$$(call atpg_check,$(1),$(ATPG)/$(1)/kept,$(ATPG)/$(1)/kept/patterns.txt,$(ATPG)/$(1)/kept/faults.txt)
endef
$(foreach level,$(ATPG_LEVELS),$(eval $(call atpg_coverage,$(level))))

check-atpg-coverage: check-atpg-coverage-pc_engine check-atpg-coverage-rosebud_das

# The engine's check on a STIL with one expected value flipped and on a
# list with one detected fault called not detected; each must fail
ATPG_BAD         := $(ATPG)/bad

check-atpg-coverage-bad: $(ATPG)/pc_engine/kept/patterns.txt $(ATPG)/pc_engine/kept/faults.txt \
        $(ATPG)/pc_engine/chain_detected.txt $(ATPG_BIN)/atpg
	rm -rf $(ATPG_BAD) && mkdir -p $(ATPG_BAD)/flipped $(ATPG_BAD)/moved
	$(PYTHON) atpg/stil_spoil.py --flip $(ATPG_KEPT)/pc_engine_stuck.stil -o $(ATPG_BAD)/flipped.stil
	$(PYTHON) atpg/stil_patterns.py pc_engine --stil $(ATPG_BAD)/flipped.stil --model $(ATPG)/pc_engine/model.txt \
	    -o $(ATPG_BAD)/flipped/patterns.txt
	cp $(ATPG)/pc_engine/kept/faults.txt $(ATPG_BAD)/flipped/faults.txt
	cp $(ATPG)/pc_engine/kept/patterns.txt $(ATPG_BAD)/moved/patterns.txt
	awk '!done && $$3 == "DT" && $$1 == $$2 { $$3 = "ND"; $$4 = "aborted"; $$5 = "-"; done = 1 } { print }' \
	    $(ATPG)/pc_engine/kept/faults.txt > $(ATPG_BAD)/moved/faults.txt
	@failed=0; \
	for name in flipped moved; do \
	    if cmp -s $(ATPG_BAD)/$$name/patterns.txt $(ATPG)/pc_engine/kept/patterns.txt && \
	       cmp -s $(ATPG_BAD)/$$name/faults.txt $(ATPG)/pc_engine/kept/faults.txt; then \
	        echo "check-atpg-coverage-bad: $$name is the kept input unchanged"; failed=1; continue; fi; \
	    if ( $(call atpg_check,pc_engine,$(ATPG_BAD)/$$name,$(ATPG_BAD)/$$name/patterns.txt,$(ATPG_BAD)/$$name/faults.txt) ); then \
	        echo "check-atpg-coverage-bad: $$name was not rejected"; failed=1; \
	    else echo "check-atpg-coverage-bad: $$name rejected, as it must be"; fi; \
	done; \
	test $$failed -eq 0

include scripts/atpg_sim.mk
include scripts/atpg_plant.mk
include scripts/atpg_budget.mk

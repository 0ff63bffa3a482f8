# ---------------------------------------------------------------------------
# scan_exit.mk
# Scan entry and exit on the routed netlists
# ---------------------------------------------------------------------------

.PHONY: check-scan-exit check-scan-exit-bad

BUILD            ?= build
PYTHON           ?= python3
EXIT_OUT         := $(BUILD)/scan_exit
EXIT_TIMEOUT     := 900

EXIT_pc_engine   := --netlist $(SIM_ENGINE_FINAL) --log $(BUILD)/pc_engine/4_place.log \
                    --sdc constraints/pc_engine.sdc --controllers 1
EXIT_rosebud_das := --netlist $(SIM_TOP_FINAL) --log $(BUILD)/rosebud_das/4_place.log \
                    --sdc constraints/rosebud_das.sdc --controllers 5 \
                    --partition $(SIM_ENGINE_FINAL) $(BUILD)/pc_engine/4_place.log \
                    --clocks clk_core clk_cfg --resets rst_core_n rst_cfg_n
EXIT_NETLISTS_pc_engine   := $(SIM_ENGINE_FINAL)
EXIT_NETLISTS_rosebud_das := $(SIM_TOP_FINAL) $(SIM_ENGINE_FINAL)
EXIT_NEEDS       := $(BUILD)/rosebud_das/7_eco.odb $(SIM_ENGINE_ODB)

# $(call scan_exit,LEVEL,FOLDER,PLUSARGS): the bench of LEVEL written from
# its routed netlists and run on them with the kit's SRAM models
scan_exit = \
    rm -rf $(2) && mkdir -p $(2) && \
    $(PYTHON) scripts/scan_exit.py $(1) $(EXIT_$(1)) --liberty $(IHP_CELLS_SLOW) \
        --patterns $(SCAN_PATTERNS)/$(1).stil -o $(2)/scan_exit_tb.sv > $(2)/generate.log 2>&1 \
    || { cat $(2)/generate.log; echo "SCAN EXIT FAIL $(1): no bench written"; exit 1; }; \
    cat $(2)/generate.log; \
    start=$$(date +%s); \
    timeout $(EXIT_TIMEOUT) $(call simulate,$(SIM_IHP_MODELS) $(EXIT_NETLISTS_$(1)) $(2)/scan_exit_tb.sv,scan_exit_tb,$(2)/run.log,$(3)); \
    status=$$?; echo "$(2)/run.log: simulation wall time $$(( $$(date +%s) - start )) s, exit $$status"; (exit $$status)

# $(call exit_verdict,LOG): the bench's report, or the log's end where the
# bench left no verdict
exit_verdict = \
    grep -hE '^(ERROR|SCAN EXIT) ' $(1) | grep -vE '^SCAN EXIT (PASS|FAIL) ' | head -8; \
    grep -hE '^SCAN EXIT (PASS|FAIL) ' $(1) || tail -5 $(1)

# $(call exit_passed,LOG): the simulator's exit and the bench's PASS line
exit_passed = \
    status=$$?; $(call exit_verdict,$(1)); \
    test $$status -eq 0 && grep -q '^SCAN EXIT PASS ' $(1) && ! grep -q '^SCAN EXIT FAIL ' $(1)

check-scan-exit: $(EXIT_NEEDS)
	@$(call scan_exit,pc_engine,$(EXIT_OUT)/pc_engine,); \
	$(call exit_passed,$(EXIT_OUT)/pc_engine/run.log); \
	engine=$$?; $(call scan_exit,rosebud_das,$(EXIT_OUT)/rosebud_das,); \
	$(call exit_passed,$(EXIT_OUT)/rosebud_das/run.log) && test $$engine -eq 0

# ---------------------------------------------------------------------------
# Deliberate failures
# ---------------------------------------------------------------------------

# The same sequence without the all-zero load, at both levels, and at the
# top with the reset pins asserted in its place. scan_mode then falls with
# en_reg at 1, so BIST_EN must rise at every SRAM of the level and the run
# must fail on it. The engine alone takes its reset straight from the pin,
# without the top's synchronizer, so its reset case would prove nothing. A
# fourth run drives the engine's first macro enable that scan_mode or a tie
# holds at 0 unknown from the load on, which must fail in scan mode and in
# function.
EXIT_SRAMS_pc_engine   := 4
EXIT_SRAMS_rosebud_das := 23

# $(call exit_refused,LEVEL,LOG,WHAT)
exit_refused = \
    status=$$?; $(call exit_verdict,$(2)); \
    if [ $$status -ne 0 ] && grep -q '^SCAN EXIT FAIL $(1): BIST_EN rose at $(EXIT_SRAMS_$(1)) of $(EXIT_SRAMS_$(1)) SRAMs' $(2); then \
        echo "check-scan-exit-bad: $(1) $(3) refused, as it must be"; \
    else \
        echo "check-scan-exit-bad: $(1) $(3) was not refused for BIST_EN at every SRAM"; false; \
    fi

# $(call enable_refused,LEVEL,LOG): the run with a held enable driven
# unknown must fail on it
enable_refused = \
    status=$$?; $(call exit_verdict,$(2)); \
    if [ $$status -ne 0 ] && grep -q '^SCAN EXIT FAIL $(1): .* [1-9][0-9]* held enables off 0 in scan mode, [1-9][0-9]* enables unknown in function' $(2); then \
        echo "check-scan-exit-bad: $(1) with an enable unknown refused, as it must be"; \
    else \
        echo "check-scan-exit-bad: $(1) with an enable unknown was not refused for it"; false; \
    fi

check-scan-exit-bad: $(EXIT_NEEDS)
	@$(call scan_exit,pc_engine,$(EXIT_OUT)/bad_pc_engine,+exit=no_zero_load); \
	$(call exit_refused,pc_engine,$(EXIT_OUT)/bad_pc_engine/run.log,without the all-zero load); \
	engine=$$?; $(call scan_exit,rosebud_das,$(EXIT_OUT)/bad_rosebud_das,+exit=no_zero_load); \
	$(call exit_refused,rosebud_das,$(EXIT_OUT)/bad_rosebud_das/run.log,without the all-zero load); \
	top=$$?; $(call scan_exit,rosebud_das,$(EXIT_OUT)/reset_rosebud_das,+exit=reset); \
	$(call exit_refused,rosebud_das,$(EXIT_OUT)/reset_rosebud_das/run.log,with a reset in place of the all-zero load); \
	reset=$$?; $(call scan_exit,pc_engine,$(EXIT_OUT)/enable_pc_engine,+exit=enable_unknown); \
	$(call enable_refused,pc_engine,$(EXIT_OUT)/enable_pc_engine/run.log) \
	    && test $$engine -eq 0 && test $$top -eq 0 && test $$reset -eq 0

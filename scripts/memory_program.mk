# ---------------------------------------------------------------------------
# memory_program.mk
# Memory test program on netlists, and its fault grading
# ---------------------------------------------------------------------------

.PHONY: memory-program-case check-memory-program check-memory-program-bad grade-memory-program

BUILD            ?= build
PYTHON           ?= python3
PROGRAM_OUT      := $(BUILD)/memory_program
PROGRAM_CASE     := tests/cases/memory_program
PROGRAM_BENCH    := tb/rosebud_das_tb.sv scripts/memory_program_tb.sv
PROGRAM_NEEDS    := $(BUILD)/rosebud_das/7_eco.odb $(SIM_ENGINE_ODB)
PROGRAM_TIMEOUT  := 1200

# ---------------------------------------------------------------------------
# Known records
# ---------------------------------------------------------------------------

memory-program-case:
	$(PYTHON) scripts/memory_program_case.py

# $(call program_case,FOLDER,CASE): the case as the generator writes it now
# against CASE, file for file
program_case = \
    rm -rf $(1) && mkdir -p $(1) && \
    $(PYTHON) scripts/memory_program_case.py --output $(1) > $(1)/generate.log 2>&1 \
    || { tail -5 $(1)/generate.log; echo "PROGRAM_CASE FAIL scripts/memory_program_case.py did not run"; exit 1; }; \
    if diff -r -q $(1)/memory_program $(2) > $(1)/diff.log 2>&1; then \
        echo "PROGRAM_CASE PASS $(2) equals what scripts/memory_program_case.py writes"; \
    else \
        cat $(1)/diff.log; echo "PROGRAM_CASE FAIL $(2) differs from what scripts/memory_program_case.py writes"; false; \
    fi

# ---------------------------------------------------------------------------
# Routed netlists
# ---------------------------------------------------------------------------

# $(call run_program,LOG,PLUSARGS,DEFINES): the program on both levels'
# routed netlists linked together
run_program = \
    mkdir -p $(dir $(1)) && \
    { start=$$(date +%s); \
      timeout $(PROGRAM_TIMEOUT) $(call simulate,$(SIM_IHP_MODELS) $(SIM_TOP_FINAL) $(SIM_ENGINE_FINAL) $(PROGRAM_BENCH),memory_program_tb,$(1),+test=memory_program $(2),$(3)); \
      status=$$?; echo "$(1): simulation wall time $$(( $$(date +%s) - start )) s, exit $$status"; (exit $$status); }

# $(call program_verdict,LOG): the simulator's exit, all six steps passed
# and both verdicts PASS
program_verdict = \
    status=$$?; grep -hE '^(ERROR|FAULT|BENCH|MEMORY_PROGRAM) |^PROGRAM (PASS|FAIL) ' $(1) | head -24; \
    test $$status -eq 0 && test "$$(grep -c '^PROGRAM PASS ' $(1))" -eq 6 && ! grep -q '^PROGRAM FAIL ' $(1) \
        && grep -q '^BENCH PASS' $(1) && grep -q '^MEMORY_PROGRAM PASS ' $(1)

check-memory-program: $(PROGRAM_NEEDS)
	@$(call program_case,$(PROGRAM_OUT)/case,$(PROGRAM_CASE))
	@$(call run_program,$(PROGRAM_OUT)/routed.log); \
	$(call program_verdict,$(PROGRAM_OUT)/routed.log)

# ---------------------------------------------------------------------------
# Deliberate failures
# ---------------------------------------------------------------------------

# The committed case with one expected bin changed, which the case check
# must refuse. On the routed netlists, engine 1's product memory with
# address pin 3 held at 0, which must fail at record 0 with its steps
# before it passed, and the case with tdata of record 1 bin 1,000 one LSB
# off, which must fail at that bin. Both runs go side by side.
PROGRAM_BAD      := $(PROGRAM_OUT)/bad
PROGRAM_SPOILED  := $(PROGRAM_BAD)/cases/memory_program
PROGRAM_FLIP     := 5097

# $(call program_refused,LOG,PATTERN,WHAT): a failed run that names its cause
program_refused = \
    grep -hE '^(ERROR|FAULT|BENCH|MEMORY_PROGRAM) |^PROGRAM (PASS|FAIL) ' $(1) | head -8; \
    if [ $$status -ne 0 ] && grep -q '^MEMORY_PROGRAM FAIL ' $(1) && grep -q '$(2)' $(1); then \
        echo "check-memory-program-bad: $(3) refused, as it must be"; \
    else \
        echo "check-memory-program-bad: $(3) was not refused for its cause"; false; \
    fi

check-memory-program-bad: $(PROGRAM_NEEDS)
	@rm -rf $(PROGRAM_BAD) && mkdir -p $(PROGRAM_BAD)/cases
	@cp -r $(PROGRAM_CASE) $(PROGRAM_BAD)/cases/
	@$(PYTHON) -c 'import sys; path, line = sys.argv[1], int(sys.argv[2]) - 1; words = open(path).read().split(); \
	    words[line] = "%09x" % (int(words[line], 16) ^ 1); open(path, "w").write("\n".join(words) + "\n")' \
	    $(PROGRAM_SPOILED)/bins.hex $(PROGRAM_FLIP)
	@! cmp -s $(PROGRAM_CASE)/bins.hex $(PROGRAM_SPOILED)/bins.hex
	@sed -n $(PROGRAM_FLIP)p $(PROGRAM_CASE)/bins.hex $(PROGRAM_SPOILED)/bins.hex
	@! ( $(call program_case,$(PROGRAM_BAD)/generated,$(PROGRAM_SPOILED)) ) > $(PROGRAM_BAD)/case.log 2>&1
	@grep 'PROGRAM_CASE FAIL $(PROGRAM_SPOILED) differs' $(PROGRAM_BAD)/case.log
	@echo "check-memory-program-bad: the case with one bin changed refused, as it must be"
	@$(call run_program,$(PROGRAM_BAD)/stuck.log,,MEMORY_PROGRAM_STUCK) & stuck=$$!; \
	$(call run_program,$(PROGRAM_BAD)/bin.log,+case_root=$(PROGRAM_BAD)/cases); \
	status=$$?; $(call program_refused,$(PROGRAM_BAD)/bin.log,^ERROR cycle [0-9]*: record 1 bin 1000: tdata,the expected bin changed); \
	bin=$$?; wait $$stuck; status=$$?; \
	$(call program_refused,$(PROGRAM_BAD)/stuck.log,^PROGRAM FAIL record 0,the product memory's stuck address pin) \
	    && grep -q '^PROGRAM PASS step 2' $(PROGRAM_BAD)/stuck.log && test $$bin -eq 0

# ---------------------------------------------------------------------------
# Fault grading on the RTL
# ---------------------------------------------------------------------------

# Each fault holds one functional pin of one macro (scripts/memory_faults.py)
# at 0 or 1 from time 0, chosen by +fault=N in one build of the RTL, and the
# run ends at the first step that fails. A run that leaves no verdict, a
# time-out included, fails the target, and a missed fault is listed with
# its reason. The list with its selection ignored must show no detection.
FAULT_GRADE_OUT        := $(PROGRAM_OUT)/grade
FAULT_GRADE_JOBS       := 8
FAULT_GRADE_TIMEOUT    := 600
FAULT_GRADE_FILES       = $(SIM_IHP_MODELS) $(SIM_RTL) $(PROGRAM_BENCH)

# $(call grade_run,FOLDER,LOG,PLUSARGS): one run with FOLDER's list and build
grade_run = \
    timeout $(FAULT_GRADE_TIMEOUT) $(call simulate_cached,$(FAULT_GRADE_FILES),memory_program_tb,$(2),+test=memory_program $(3),MEMORY_PROGRAM_FAULTS,$(1)/cache,$(1))

# $(call grade_faults,FOLDER,LIST_OPTIONS): the list, a fault-free run that
# makes the build, then every fault, FAULT_GRADE_JOBS side by side
grade_faults = \
    rm -rf $(1) && mkdir -p $(1) && \
    $(PYTHON) scripts/memory_faults.py header -o $(1)/memory_faults.svh $(2) && \
    { $(call grade_run,$(1),$(1)/fault_free.log,); \
      $(call program_verdict,$(1)/fault_free.log); } \
    || { echo "GRADE FAIL the fault-free run of $(1) did not pass"; exit 1; }; \
    count=$$($(PYTHON) scripts/memory_faults.py count) && \
    seq 0 $$((count - 1)) | xargs -P $(FAULT_GRADE_JOBS) -I % sh -c '$(call grade_run,$(1),$(1)/fault_%.log,+fault=% +program_first_failure)'; \
    true

grade-memory-program:
	@start=$$(date +%s); \
	$(call grade_faults,$(FAULT_GRADE_OUT)/faults,) && \
	$(PYTHON) scripts/memory_faults.py grade $(FAULT_GRADE_OUT)/faults -o $(FAULT_GRADE_OUT)/coverage.rst; \
	graded=$$?; \
	$(call grade_faults,$(FAULT_GRADE_OUT)/ignored,--ignored) && \
	$(PYTHON) scripts/memory_faults.py grade $(FAULT_GRADE_OUT)/ignored -o $(FAULT_GRADE_OUT)/ignored.rst --ignored; \
	ignored=$$?; \
	echo "grade-memory-program: run time $$(( $$(date +%s) - start )) s, $(FAULT_GRADE_JOBS) runs side by side"; \
	test $$graded -eq 0 && test $$ignored -eq 0

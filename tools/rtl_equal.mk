# ---------------------------------------------------------------------------
# rtl_equal.mk
# gatesyn and eqcheck calls of the RTL against RTL proofs
# ---------------------------------------------------------------------------

RTL_EQUAL_WALL  := 300

# $(call rtl_equivalence,TOP,FOLDER,GOLDEN_TREE,CANDIDATE_TREE,KIT,BLACKBOXES,LIBS,CLOCKS,RESETS,HELD,LABEL)
# GOLDEN_TREE and CANDIDATE_TREE each hold an rtl/ folder. The golden is
# gatesyn's reference of its tree, the candidate its tree in generic gates
# (tools/rtl_gates.tcl), since eqcheck refuses word cells in a candidate.
# eqcheck refuses inputs in its working folder and paths through a link, so
# the job runs in the real FOLDER with its inputs one level below. The
# inputs in HELD are 0 throughout.
rtl_equivalence = \
    rm -rf $(2) && mkdir -p $(2)/golden $(2)/candidate && folder=$$(cd $(2) && pwd -P) && start=$$(date +%s) && \
    golden_files=$$(cd $(3) && $(PYTHON) $(CURDIR)/scripts/rtl_files.py $(1) rtl/$(5) rtl rtl/gen $(addprefix --blackbox ,$(6))) && \
    candidate_files=$$(cd $(4) && $(PYTHON) $(CURDIR)/scripts/rtl_files.py $(1) rtl/$(5) rtl rtl/gen $(addprefix --blackbox ,$(6))) && \
    if ! ( cd $(3) && $(GATESYN) ref --top $(1) $(addprefix --lib ,$(7)) $(addprefix --blackbox ,$(6)) \
               --findings $$folder/golden/findings.txt -o $$folder/golden/reference.v $$golden_files ) > $$folder/golden.log 2>&1; then \
        tail -5 $$folder/golden.log; echo "FAIL $(11): no reference of $(3)"; exit 1; \
    fi; \
    if ! ( cd $(4) && GATES_TOP='$(1)' GATES_FILES="$$candidate_files" GATES_LIBS='$(7)' GATES_BLACKBOX='$(6)' \
               GATES_RESETS='$(9)' GATES_THREADS=$(THREADS) GATES_OUTPUT=$$folder/candidate/rtl.gates.v \
               $(GATESYN) $(CURDIR)/tools/rtl_gates.tcl ) > $$folder/candidate.log 2>&1 || ! test -s $$folder/candidate/rtl.gates.v; then \
        tail -5 $$folder/candidate.log; echo "FAIL $(11): no gates of $(4)"; exit 1; \
    fi; \
    { echo "input_paths:"; \
      echo "  - ['golden/reference.v', 'golden/reference.v.boxes']"; \
      echo "  - ['candidate/rtl.gates.v', 'golden/reference.v.boxes']"; \
      echo "verilog_design1_top: '$(1)'"; \
      echo "verilog_design2_top: '$(1)'"; \
      echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(7),'$(lib)'))]"; \
      echo "mode: replace"; \
      echo "golden_x: free"; \
      echo "coarse_cells: true"; \
      echo "fine_cells: both"; \
      echo "clock: [$(subst $(space),$(comma) ,$(strip $(8)))]"; \
      $(if $(word 2,$(8)),echo "control_rule: off";) \
      echo "constants: {$(subst :,: ,$(subst $(space),$(comma) ,$(foreach input,$(10),$(input):0)))}"; \
      echo "threads: $(THREADS)"; \
      echo "budget_wall_s: $(RTL_EQUAL_WALL)"; \
      echo "report_json: 'report.json'"; \
      echo "log_file: 'eqcheck.log'"; } > $$folder/job.yaml && \
    cd $$folder && timeout $$(( $(RTL_EQUAL_WALL) + 60 )) $(EQCHECK) --config job.yaml > run.log 2>&1; \
    status=$$?; cd $(CURDIR) && \
    $(PYTHON) tools/eqcheck_verdict.py '$(11)' $$folder --status $$status --seconds $$(( $$(date +%s) - start ))

# ---------------------------------------------------------------------------
# atpg_budget.mk
# Stuck-at recovery budget of the test logic
# ---------------------------------------------------------------------------

.PHONY: atpg-budget atpg-budget-bad atpg-budget-unit

BUDGET           := $(ATPG)/budget
BUDGET_RECORD    := runs/22
BUDGET_INPUTS    := --model $(ATPG)/rosebud_das/model.txt --faults $(ATPG_KEPT)/rosebud_das_faults.txt.gz \
                    --atpg $(ATPG_BIN)/atpg --threads $(THREADS)

# Pin groups of every macro, then the budget, both checked by the generator
# on edited copies of the flat model. The chain list is not a prerequisite:
# the budget reads release 1.5.3's list as it stands, and a date change in
# the STIL would run the chain tests again for a quarter of an hour.
BUDGET_CHAIN     := $(ATPG)/rosebud_das/chain_detected.txt

atpg-budget: $(ATPG)/rosebud_das/model.txt $(ATPG_BIN)/atpg
	@test -s $(BUDGET_CHAIN) || { echo "atpg-budget: no $(BUDGET_CHAIN), make it first"; false; }
	$(PYTHON) atpg/budget.py pins $(BUDGET_INPUTS) --work $(BUDGET) -o $(BUDGET_RECORD)/budget_pins.txt
	$(PYTHON) atpg/budget.py budget $(BUDGET_INPUTS) --chain $(BUDGET_CHAIN) \
	    --work $(BUDGET) -o $(BUDGET_RECORD)/budget.txt

# Fault lists that do not match the model must be refused: the flat list
# with one pin renamed, and the engine's list
BUDGET_BAD       := $(ATPG)/budget_bad

atpg-budget-bad: $(ATPG)/rosebud_das/model.txt $(ATPG_BIN)/atpg
	rm -rf $(BUDGET_BAD) && mkdir -p $(BUDGET_BAD)
	gzip -dc $(ATPG_KEPT)/rosebud_das_faults.txt.gz | \
	    awk '!done && $$1 ~ /^[0-9]+$$/ && NR > 1000 { $$6 = "renamed/" $$6; done = 1 } { print }' \
	    > $(BUDGET_BAD)/renamed.txt
	gzip -dc $(ATPG_KEPT)/pc_engine_faults.txt.gz > $(BUDGET_BAD)/engine.txt
	@failed=0; \
	for name in renamed engine; do \
	    if $(PYTHON) atpg/budget.py pins $(BUDGET_INPUTS) --faults $(BUDGET_BAD)/$$name.txt \
	            --work $(BUDGET_BAD)/work -o $(BUDGET_BAD)/$$name.out > $(BUDGET_BAD)/$$name.log 2>&1; then \
	        echo "atpg-budget-bad: the $$name list was not refused"; failed=1; \
	    elif grep -q '^budget.py: .*\(in the list\|fault list of pc_engine\)' $(BUDGET_BAD)/$$name.log; then \
	        echo "atpg-budget-bad: the $$name list refused, as it must be: $$(tail -1 $(BUDGET_BAD)/$$name.log)"; \
	    else echo "atpg-budget-bad: the $$name list failed for another reason:"; cat $(BUDGET_BAD)/$$name.log; failed=1; fi; \
	done; \
	test $$failed -eq 0

# The budget's cases on a hand-made model, with lists that must be refused
atpg-budget-unit: $(ATPG_BIN)/atpg
	atpg/tests/budget_cases.sh $(ATPG_BIN)/atpg $(ATPG)/budget_unit $(PYTHON)

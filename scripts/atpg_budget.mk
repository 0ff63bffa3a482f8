# ---------------------------------------------------------------------------
# atpg_budget.mk
# Stuck-at recovery budget of the test logic
# ---------------------------------------------------------------------------

.PHONY: atpg-budget atpg-budget-bad

BUDGET           := $(ATPG)/budget
BUDGET_RECORD    := runs/22
BUDGET_INPUTS    := --model $(ATPG)/rosebud_das/model.txt --faults $(ATPG_KEPT)/rosebud_das_faults.txt.gz \
                    --atpg $(ATPG_BIN)/atpg --threads $(THREADS)

# Pin groups of every macro, checked by the generator on edited models
atpg-budget: $(ATPG)/rosebud_das/model.txt $(ATPG_BIN)/atpg
	$(PYTHON) atpg/budget.py pins $(BUDGET_INPUTS) --work $(BUDGET) -o $(BUDGET_RECORD)/budget_pins.txt

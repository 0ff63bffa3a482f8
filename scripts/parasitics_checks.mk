# ---------------------------------------------------------------------------
# parasitics_checks.mk
# Hand-off parasitics against the sign-off's
# ---------------------------------------------------------------------------

.PHONY: check-parasitics check-parasitics-bad

BUILD              ?= build
PYTHON             ?= python3
PARASITICS_OUT     := $(BUILD)/checks_parasitics
PARASITICS_AIM     := 0.02
PARASITICS_MIN_CAP := 10.0

# Each view corner and the sign-off's name for it
PARASITICS_CORNERS := slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C

# They run after the whole runs, with the flat checks.
FLAT_CHECKS        += check-parasitics check-parasitics-bad

# The sign-off's run of each level at 125 MHz. The 133 MHz runs read the
# same layout.
PARASITICS_RUN_pc_engine   ?= $(BUILD)/signoff/pc_engine
PARASITICS_RUN_rosebud_das ?= $(BUILD)/signoff/rosebud_das

# $(call parasitics_compare,TEST,REFERENCE,LABEL,TABLE): every net over
# 10 fF within 2% of the sign-off's capacitance and resistance, and no net
# missing or extra
parasitics_compare = \
    $(PYTHON) scripts/spef_compare.py $(1) $(2) --check --aim $(PARASITICS_AIM) \
        --min-cap $(PARASITICS_MIN_CAP) --label "$(3)" --table $(4)

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

# The views' SPEF of each level and corner against the parasitics of the
# sign-off's run of the same layout. A run of another layout is refused
# before any net is compared.
check-parasitics:
	@mkdir -p $(PARASITICS_OUT); failed=0; \
	for level in pc_engine rosebud_das; do \
	    run=$$(test $$level = pc_engine && echo $(PARASITICS_RUN_pc_engine) || echo $(PARASITICS_RUN_rosebud_das)); \
	    $(PYTHON) scripts/run_of_record.py $$run $(BUILD)/$$level/final.def || { failed=1; continue; }; \
	    for pair in $(PARASITICS_CORNERS); do \
	        corner=$${pair%%:*}; name=$${pair#*:}; \
	        $(call parasitics_compare,$(BUILD)/$$level/views/$${level}_$$corner.spef,$$run/parasitics/$$name.spef, \
	            $$level $$corner,$(PARASITICS_OUT)/$${level}_$$corner.tsv) > $(PARASITICS_OUT)/$${level}_$$corner.log 2>&1 \
	            || failed=1; \
	        grep -E '^(PASS|FAIL) ' $(PARASITICS_OUT)/$${level}_$$corner.log || { tail -5 $(PARASITICS_OUT)/$${level}_$$corner.log; failed=1; }; \
	    done; \
	done; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Spoiled inputs
# ---------------------------------------------------------------------------

# The engine's slow SPEF with its capacitance unit 3% high, and with its
# last net cut off. Each must be refused.
PARASITICS_BAD     := $(BUILD)/checks_parasitics/bad

check-parasitics-bad:
	@rm -rf $(PARASITICS_BAD) && mkdir -p $(PARASITICS_BAD); failed=0; \
	view=$(BUILD)/pc_engine/views/pc_engine_slow.spef; \
	reference=$(PARASITICS_RUN_pc_engine)/parasitics/slow_1p08V_125C.spef; \
	sed '0,/^\*C_UNIT 1.12 PF$$/s//*C_UNIT 1.1536 PF/' $$view > $(PARASITICS_BAD)/scaled.spef; \
	awk '/^\*D_NET/ { last = NR } { line[NR] = $$0 } END { for (i = 1; i < last; i++) print line[i] }' \
	    $$view > $(PARASITICS_BAD)/cut.spef; \
	for spoil in scaled:'values outside' cut:'nets missing'; do \
	    name=$${spoil%%:*}; cause=$${spoil#*:}; \
	    if cmp -s $$view $(PARASITICS_BAD)/$$name.spef; then \
	        echo "check-parasitics-bad: $$name.spef is the view unchanged"; failed=1; continue; \
	    fi; \
	    if $(call parasitics_compare,$(PARASITICS_BAD)/$$name.spef,$$reference,spoiled $$name,$(PARASITICS_BAD)/$$name.tsv) \
	        > $(PARASITICS_BAD)/$$name.log 2>&1; then \
	        echo "check-parasitics-bad: the $$name SPEF passed"; failed=1; \
	    elif grep -q "^FAIL .*$$cause" $(PARASITICS_BAD)/$$name.log; then \
	        echo "check-parasitics-bad: the $$name SPEF refused, as it must be"; \
	    else \
	        echo "check-parasitics-bad: the $$name SPEF was not refused for its cause"; tail -3 $(PARASITICS_BAD)/$$name.log; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# checks.mk
# Deliberate failure of the top bench's short_disable test
# ---------------------------------------------------------------------------

.PHONY: check-short-disable-bad

SHORT_DISABLE_BAD := $(ECO)/short_disable_bad

# The patched RTL with every local register write answered one clk_cfg
# cycle late. ENABLE written to 0 and back to 1 is then low at the engines
# for 8 cycles, one more than engine 1's pass allows while it is in the FFT's
# fourth stage, so short_disable must end in BENCH FAIL for the missed window.
SHORT_DISABLE_SPOIL := s/wire finish_local  = in_accept & ~to_core;/wire finish_local  = in_access \& ~to_core;/

check-short-disable-bad: $(ECO)/sources.done
	rm -rf $(SHORT_DISABLE_BAD) && mkdir -p $(SHORT_DISABLE_BAD)
	cp -r $(ECO)/rtl $(SHORT_DISABLE_BAD)/rtl
	sed -i '$(SHORT_DISABLE_SPOIL)' $(SHORT_DISABLE_BAD)/rtl/das_axil_slave.v
	! cmp -s $(ECO)/rtl/das_axil_slave.v $(SHORT_DISABLE_BAD)/rtl/das_axil_slave.v
	$(PYTHON) scripts/rtl_files.py rosebud_das $(SHORT_DISABLE_BAD)/rtl/ihp $(SHORT_DISABLE_BAD)/rtl \
	    $(SHORT_DISABLE_BAD)/rtl/gen > $(SHORT_DISABLE_BAD)/rtl_files
	$(call simulate,$(SIM_IHP_MODELS) $$(cat $(SHORT_DISABLE_BAD)/rtl_files) $(ECO)/tb/rosebud_das_tb.sv,rosebud_das_tb,$(SHORT_DISABLE_BAD)/short_disable.log,+test=short_disable); \
	status=$$?; grep -hE '^(ERROR|BENCH) ' $(SHORT_DISABLE_BAD)/short_disable.log | head -20; \
	if [ $$status -eq 0 ] && grep -q '^BENCH FAIL ' $(SHORT_DISABLE_BAD)/short_disable.log \
	    && grep -q '^ERROR cycle [0-9]*: short_disable missed its window: ENABLE low at the engines' $(SHORT_DISABLE_BAD)/short_disable.log; then \
	    echo "check-short-disable-bad: short_disable failed for the missed window, as it must"; \
	else \
	    echo "check-short-disable-bad: short_disable did not fail for the missed window"; false; \
	fi

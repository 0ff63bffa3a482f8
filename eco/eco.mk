# ---------------------------------------------------------------------------
# eco.mk
# Engine ECO of release 1.2 and the top with it
# ---------------------------------------------------------------------------

ECO             := $(BUILD)/eco
ECO_PATCHES     := $(sort $(wildcard eco/*.patch))

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

# The release's RTL and testbenches stay frozen. The ECO's changes are
# patches that apply to copies of rtl/ and tb/ under build/eco.
$(ECO)/sources.stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(sort $(wildcard rtl/*.v rtl/*/*.v tb/*.sv))

$(ECO)/sources.done: $(ECO)/sources.stamp
	rm -rf $(ECO)/rtl $(ECO)/tb
	mkdir -p $(ECO)
	cp -r rtl tb $(ECO)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO) < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO)/sources.done

.PHONY: eco-sources

# ---------------------------------------------------------------------------
# pin_checks.mk
# Pins and outline of both levels against a release
# ---------------------------------------------------------------------------

.PHONY: check-pins check-pins-bad

BUILD                 ?= build
PYTHON                ?= python3
PIN_OUT               := $(BUILD)/pins
PIN_BAD               := $(PIN_OUT)/bad

# The SoC holds each level to the pins of the release it was built against.
# Release 1.5.1 keeps release 1.5's pins and outlines at both levels
# (specification, speed grades): no new pin and no taller outline.
PIN_REFERENCE         ?= views/release_1.5
PIN_OPTIONS_pc_engine :=
PIN_OPTIONS_rosebud_das :=
PIN_NORTH_rosebud_das := --north die_h
PIN_CLOSE             := )
PIN_CASES              = $(foreach level,$(PIN_LEVELS),$(level)$(PIN_CLOSE) options='$(PIN_OPTIONS_$(level))';;)
PIN_LEVELS            := pc_engine rosebud_das
PIN_BUILT_pc_engine   ?= $(BUILD)/pc_engine/pc_engine.lef
PIN_BUILT_rosebud_das ?= $(BUILD)/rosebud_das/rosebud_das.lef
PIN_BUILT             := $(foreach level,$(PIN_LEVELS),$(PIN_BUILT_$(level)))

# $(call pin_check,LEVEL,BUILT,REPORT)
pin_check              = $(PYTHON) scripts/pin_check.py $(PIN_REFERENCE)/$(1)/$(1).lef $(2) -o $(3) $(4)

# Both levels run, whatever the first gave.
check-pins: $(PIN_BUILT)
	@mkdir -p $(PIN_OUT); failed=0; \
	$(foreach level,$(PIN_LEVELS), \
	    rm -f $(PIN_OUT)/$(level).txt; \
	    $(call pin_check,$(level),$(PIN_BUILT_$(level)),$(PIN_OUT)/$(level).txt,$(PIN_OPTIONS_$(level))) || failed=1;) \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Spoiled abstracts
# ---------------------------------------------------------------------------

# Each level's built LEF with one signal pin moved by a track along its edge,
# and with two neighbours on an edge swapped. The engine's LEF also gets a
# pin drawn as a POLYGON, which the check does not read, and a missing file.
# A third engine LEF lacks a memory test pin, a top LEF is wider and another
# is one row taller, which release 1.5.1 does not allow. Each must be
# refused with the message that names its pin or its fault.
PIN_MOVE_pc_engine    := enable 0.48 0
PIN_SWAP_pc_engine    := scan_mode rst_core_n
PIN_MOVE_rosebud_das  := rst_core_n 0.48 0
PIN_SWAP_rosebud_das  := s_axil_awvalid s_axil_bready
PIN_POLYGON           := $(firstword $(PIN_MOVE_pc_engine))
PIN_DROPPED           := bist_busy

PIN_FAULTS             = $(foreach level,$(PIN_LEVELS), \
                             '$(level)_moved:pin $(firstword $(PIN_MOVE_$(level))): from ' \
                             $(foreach pin,$(PIN_SWAP_$(level)),'$(level)_swapped:holds pin $(pin), ')) \
                         'pc_engine_polygon:unparsed statement POLYGON in a PORT of PIN $(PIN_POLYGON)' \
                         'pc_engine_untested:pin $(PIN_DROPPED) is in the reference but not in the built LEF' \
                         'rosebud_das_wider:SIZE: reference ' \
                         'rosebud_das_taller:SIZE: reference ' \
                         'pc_engine_missing:the built LEF $(PIN_BAD)/pc_engine_missing.lef is missing'

check-pins-bad: $(PIN_BUILT)
	rm -rf $(PIN_BAD) && mkdir -p $(PIN_BAD)
	$(foreach level,$(PIN_LEVELS), \
	    $(PYTHON) scripts/spoil_lef.py $(PIN_BUILT_$(level)) -o $(PIN_BAD)/$(level)_moved.lef move $(PIN_MOVE_$(level)) && \
	    $(PYTHON) scripts/spoil_lef.py $(PIN_BUILT_$(level)) -o $(PIN_BAD)/$(level)_swapped.lef swap $(PIN_SWAP_$(level)) && \
	    ! cmp -s $(PIN_BUILT_$(level)) $(PIN_BAD)/$(level)_moved.lef && \
	    ! cmp -s $(PIN_BUILT_$(level)) $(PIN_BAD)/$(level)_swapped.lef &&) true
	sed '/^  PIN $(PIN_POLYGON)$$/,/^  END $(PIN_POLYGON)$$/s/^\( *\)RECT /\1POLYGON /' \
	    $(PIN_BUILT_pc_engine) > $(PIN_BAD)/pc_engine_polygon.lef
	! cmp -s $(PIN_BUILT_pc_engine) $(PIN_BAD)/pc_engine_polygon.lef
	sed '/^  PIN $(PIN_DROPPED)$$/,/^  END $(PIN_DROPPED)$$/d' $(PIN_BUILT_pc_engine) > $(PIN_BAD)/pc_engine_untested.lef
	! cmp -s $(PIN_BUILT_pc_engine) $(PIN_BAD)/pc_engine_untested.lef
	sed 's/^\( *SIZE \)[0-9.]* BY/\13100 BY/' $(PIN_BUILT_rosebud_das) > $(PIN_BAD)/rosebud_das_wider.lef
	! cmp -s $(PIN_BUILT_rosebud_das) $(PIN_BAD)/rosebud_das_wider.lef
	sed 's/^\( *SIZE [0-9.]* BY \)2325 ;/\12328.78 ;/' $(PIN_BUILT_rosebud_das) > $(PIN_BAD)/rosebud_das_taller.lef
	! cmp -s $(PIN_BUILT_rosebud_das) $(PIN_BAD)/rosebud_das_taller.lef
	@failed=0; \
	for fault in $(PIN_FAULTS); do \
	    spoiled=$(PIN_BAD)/$${fault%%:*}; level=$${spoiled##*/}; level=$${level%_*}; \
	    case $$level in $(PIN_CASES) esac; \
	    $(call pin_check,$$level,$$spoiled.lef,$$spoiled.txt,$$options) > $$spoiled.log 2>&1; \
	    status=$$?; grep -F "$${fault#*:}" $$spoiled.log; \
	    if [ $$status -ne 0 ] && grep -q '^PINS FAIL ' $$spoiled.log && grep -qF "$${fault#*:}" $$spoiled.log; then \
	        echo "check-pins-bad: $$spoiled.lef refused for '$${fault#*:}', as it must be"; \
	    else \
	        echo "check-pins-bad: $$spoiled.lef was not refused for '$${fault#*:}'"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Pin places for the floorplans
# ---------------------------------------------------------------------------

.PHONY: pin-places

# The floorplans source these commands, generated from the reference's
# abstracts and committed beside the flow scripts.
pin-places:
	$(foreach level,$(PIN_LEVELS),$(PYTHON) scripts/pin_places.py $(PIN_REFERENCE)/$(level)/$(level).lef \
	    --macro $(level) $(PIN_NORTH_$(level)) -o flow/$(level)/pins.tcl &&) true
	git status --short flow/*/pins.tcl

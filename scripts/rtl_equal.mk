# ---------------------------------------------------------------------------
# rtl_equal.mk
# The RTL against release 1.5's, test logic held off
# ---------------------------------------------------------------------------

include tools/rtl_equal.mk

.PHONY: check-rtl-equal-1.5 check-rtl-equal-1.5-bad

BUILD             ?= build
PYTHON            ?= python3
RTL_EQUAL_OUT     := $(BUILD)/rtl_equal
RTL_EQUAL_BAD     := $(BUILD)/rtl_equal_bad

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# Release 1.5's rtl/ is taken from git. The candidate is the rtl/ folder of
# RTL_EQUAL_COMMIT where one is named, else that under RTL_EQUAL_TREE.
RTL_EQUAL_RELEASE := 480db97
RTL_EQUAL_COMMIT  ?=
RTL_EQUAL_TREE    ?= .

# The candidate's REVISION_MINOR is set back to release 1.5's value in its
# copy, so that the revision read is proved like every other register read.
# The new value is held by the top bench and check-revision-ties.
RTL_EQUAL_REVISION_FILE := rtl/das_axil_slave.v
RTL_EQUAL_REVISION      := 8'd5
RTL_EQUAL_REVISION_LINE := ^(\s*localparam\s+\[7:0\]\s+REVISION_MINOR\s*=\s*)8'[dh][0-9a-fA-F]+;

# $(call rtl_equal_trees,FOLDER): FOLDER/release/rtl and FOLDER/candidate/rtl
rtl_equal_trees = \
    rm -rf $(1)/release $(1)/candidate && mkdir -p $(1)/release $(1)/candidate && \
    git archive $(RTL_EQUAL_RELEASE) rtl | tar -x -C $(1)/release && \
    $(if $(RTL_EQUAL_COMMIT),git archive $(RTL_EQUAL_COMMIT) rtl | tar -x -C $(1)/candidate,cp -r $(RTL_EQUAL_TREE)/rtl $(1)/candidate/) && \
    revision=$(1)/candidate/$(RTL_EQUAL_REVISION_FILE) && \
    before=$$(grep -cE "$(RTL_EQUAL_REVISION_LINE)" $$revision) && \
    sed -i -E "s/$(RTL_EQUAL_REVISION_LINE)/\1$(RTL_EQUAL_REVISION);/" $$revision && \
    test "$$before" = 1 && grep -qE "REVISION_MINOR\s*=\s*$(RTL_EQUAL_REVISION);" $$revision && \
    echo "rtl/ of $(or $(RTL_EQUAL_COMMIT),$(RTL_EQUAL_TREE)) against $(RTL_EQUAL_RELEASE), REVISION_MINOR set to $(RTL_EQUAL_REVISION)" \
    || { echo "FAIL no trees in $(1): no rtl/ or not one REVISION_MINOR line in $(RTL_EQUAL_REVISION_FILE)"; exit 1; }

# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------

# Each level in each kit. The top takes the engine as a black box, compared
# at its pins, and sky130 goes level by level as IHP does.
RTL_EQUAL_PROOFS                  := pc_engine/ihp rosebud_das/ihp pc_engine/sky130 rosebud_das/sky130
RTL_EQUAL_LIBS_pc_engine_ihp      := $(ENGINE_LIBS)
RTL_EQUAL_LIBS_rosebud_das_ihp    := $(TOP_LIBS)
RTL_EQUAL_LIBS_pc_engine_sky130   := $(SKY_LIBS)
RTL_EQUAL_LIBS_rosebud_das_sky130 := $(SKY_LIBS)
RTL_EQUAL_BOXES_rosebud_das       := pc_engine
RTL_EQUAL_CLOCKS_pc_engine        := clk_core
RTL_EQUAL_CLOCKS_rosebud_das      := clk_core clk_cfg
RTL_EQUAL_RESETS_pc_engine        := rst_core_n
RTL_EQUAL_RESETS_rosebud_das      := rst_core_n rst_cfg_n
RTL_EQUAL_HELD                    := scan_mode scan_en

rtl_equal_level  = $(word 1,$(subst /, ,$(1)))
rtl_equal_kit    = $(word 2,$(subst /, ,$(1)))

# $(call rtl_equal_proof,LEVEL/KIT,FOLDER,CANDIDATE_TREE): one proof in
# FOLDER/LEVEL_KIT, in a shell of its own
rtl_equal_proof = \
    ( $(call rtl_equivalence,$(call rtl_equal_level,$(1)),$(2)/$(subst /,_,$(1)),$(2)/release,$(3),$(call rtl_equal_kit,$(1)), \
        $(RTL_EQUAL_BOXES_$(call rtl_equal_level,$(1))),$(RTL_EQUAL_LIBS_$(subst /,_,$(1))), \
        $(RTL_EQUAL_CLOCKS_$(call rtl_equal_level,$(1))),$(RTL_EQUAL_RESETS_$(call rtl_equal_level,$(1))), \
        $(RTL_EQUAL_HELD),$(subst /, ,$(1))) )

# Every proof runs, whatever the one before it gave.
check-rtl-equal-1.5:
	@mkdir -p $(RTL_EQUAL_OUT); \
	{ $(call rtl_equal_trees,$(RTL_EQUAL_OUT)); } || exit 1; \
	failed=0; start=$$(date +%s); \
	$(foreach proof,$(RTL_EQUAL_PROOFS),$(call rtl_equal_proof,$(proof),$(RTL_EQUAL_OUT),$(RTL_EQUAL_OUT)/candidate) || failed=1;) \
	echo "check-rtl-equal-1.5: $(words $(RTL_EQUAL_PROOFS)) proofs in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Spoiled twin
# ---------------------------------------------------------------------------

# One copy of the candidate for each of its files that holds a term in
# ~scan_mode, with every such term in the file turned to scan_mode, so that
# its test logic acts in function. Every proof that reads the file must end
# in a difference, and a candidate without such a term fails.
# Each file is spoiled whole. A trial copy with only an unwrap bank's
# functional enable spoiled ended undecided at the wall in the top's proof,
# because no short run of the inputs reaches that memory, while the BIST
# enables differ a few cycles after bist_start.
RTL_EQUAL_SPOILED := $(RTL_EQUAL_BAD)/spoiled
RTL_EQUAL_HOLD    := ~\s*scan_mode\b

# $(call rtl_equal_spoil,LEVEL/KIT): the proof of LEVEL/KIT on the spoiled
# copy, where that level reads $$file
rtl_equal_spoil = \
    if ( cd $(RTL_EQUAL_SPOILED) && $(PYTHON) $(CURDIR)/scripts/rtl_files.py $(call rtl_equal_level,$(1)) \
             rtl/$(call rtl_equal_kit,$(1)) rtl rtl/gen $(addprefix --blackbox ,$(RTL_EQUAL_BOXES_$(call rtl_equal_level,$(1)))) ) \
         | tr ' ' '\n' | grep -qx "$$file"; then \
        readers=$$((readers + 1)); \
        log=$(RTL_EQUAL_BAD)/$(subst /,_,$(1)).log; \
        $(call rtl_equal_proof,$(1),$(RTL_EQUAL_BAD),$(RTL_EQUAL_SPOILED)) > $$log 2>&1; \
        if grep -q '^FAIL $(subst /, ,$(1)): not equivalent' $$log; then \
            echo "check-rtl-equal-1.5-bad: $$file spoiled, refused at $(subst /, ,$(1)), as it must be"; \
            grep -m 2 '^    difference at ' $$log; \
        else \
            failed=1; echo "check-rtl-equal-1.5-bad: $$file spoiled, not refused at $(subst /, ,$(1))"; \
            grep -E '^(PASS|FAIL) ' $$log || tail -5 $$log; \
        fi; \
    fi;

# A spoiled top can take the proof minutes to tell apart: with m_axis_tready
# held in function, the difference shows only once a bin reaches the output.
# On a loaded machine the IHP proof of that copy ran out of the 300 s that
# the main proofs get (release run of 8603323), so the twin gets 900 s.
check-rtl-equal-1.5-bad: RTL_EQUAL_WALL := 900

check-rtl-equal-1.5-bad:
	@mkdir -p $(RTL_EQUAL_BAD); \
	{ $(call rtl_equal_trees,$(RTL_EQUAL_BAD)); } || exit 1; \
	spoils=$$(cd $(RTL_EQUAL_BAD)/candidate && grep -rlP '$(RTL_EQUAL_HOLD)' rtl | sort); \
	test -n "$$spoils" || { echo "check-rtl-equal-1.5-bad: no term in ~scan_mode in the candidate's rtl/"; exit 1; }; \
	failed=0; start=$$(date +%s); \
	for file in $$spoils; do \
	    rm -rf $(RTL_EQUAL_SPOILED) && cp -r $(RTL_EQUAL_BAD)/candidate $(RTL_EQUAL_SPOILED); \
	    sed -i -E 's/$(RTL_EQUAL_HOLD)/scan_mode/g' $(RTL_EQUAL_SPOILED)/$$file; \
	    if cmp -s $(RTL_EQUAL_BAD)/candidate/$$file $(RTL_EQUAL_SPOILED)/$$file; then \
	        echo "check-rtl-equal-1.5-bad: $$file unchanged by the spoil"; failed=1; continue; \
	    fi; \
	    readers=0; \
	    $(foreach proof,$(RTL_EQUAL_PROOFS),$(call rtl_equal_spoil,$(proof))) \
	    if [ $$readers -eq 0 ]; then echo "check-rtl-equal-1.5-bad: $$file spoiled, read by no proof"; failed=1; fi; \
	done; \
	echo "check-rtl-equal-1.5-bad: $$(echo $$spoils | wc -w) spoiled files in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

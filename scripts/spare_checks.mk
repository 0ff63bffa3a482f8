# ---------------------------------------------------------------------------
# spare_checks.mk
# Spare groups of both levels and their failure cases
# ---------------------------------------------------------------------------

.PHONY: check-spares check-spares-bad spare-places spare-pictures

# Every cell of a level lies within 150 um of a spare of each kind in the
# group's mix, every spare input is tied, and every spare output is open but
# for the flops' scan outputs. The top also carries the 16 revision ties,
# each with a spare tie of the other value beside it.
SPARE_REACH     := 150
spare_check      = $(PYTHON) scripts/spare_check.py $(2) --level $(1) --lef $(3) --reach $(SPARE_REACH) $(4)

check-spares: $(ENGINE)/final.def $(TOP)/final.def scripts/spare_check.py flow/lib.tcl
	$(call spare_check,pc_engine,$(ENGINE)/final.def,$(ENGINE_LEFS)); \
	engine=$$?; $(call spare_check,rosebud_das,$(TOP)/final.def,$(TOP_LEFS),--revision 16) && test $$engine -eq 0

# The engine's DEF with a spare input opened, a spare output joined to a
# tie net, and the xor2 spares of the west half moved east. Each must be
# refused for its own fault.
SPARES_BAD      := $(BUILD)/spares_bad

check-spares-bad: $(ENGINE)/final.def scripts/spare_check.py flow/lib.tcl
	rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)
	sed 's/ ( spare_0_nand2_1_0 A )//' $(ENGINE)/final.def > $(SPARES_BAD)/open_input.def
	sed 's/( spare_0_inv_1_0 A )/( spare_0_inv_1_0 A ) ( spare_0_inv_1_0 Y )/' $(ENGINE)/final.def > $(SPARES_BAD)/driven.def
	awk -v half=$$(awk '/^DIEAREA/ { print $$7 / 2; exit }' $(ENGINE)/final.def) \
	    '$$1 == "-" && $$3 == "sg13g2_xor2_1" && $$2 ~ /^spare_/ && $$7 < half { $$7 += half; $$0 = "    " $$0 } { print }' \
	    $(ENGINE)/final.def > $(SPARES_BAD)/far.def
	@failed=0; \
	for fault in 'open_input:spare_0_nand2_1_0/A is open' 'driven:has two drivers' \
	             'far:um from the nearest sg13g2_xor2_1'; do \
	    spoiled=$(SPARES_BAD)/$${fault%%:*}; \
	    if cmp -s $(ENGINE)/final.def $$spoiled.def; then \
	        echo "check-spares-bad: $$spoiled.def is the DEF unchanged"; failed=1; continue; \
	    fi; \
	    $(call spare_check,pc_engine,$$spoiled.def,$(ENGINE_LEFS)) > $$spoiled.log 2>&1; \
	    status=$$?; tail -1 $$spoiled.log; \
	    if [ $$status -ne 0 ] && grep -qF "$${fault#*:}" $$spoiled.log; then \
	        echo "check-spares-bad: $$spoiled.def refused, as it must be"; \
	    else \
	        echo "check-spares-bad: $$spoiled.def was not refused for its fault"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0

# Table of each level's groups for the integration notes
SPARE_PLACES    := doc/spare_groups_pc_engine.txt doc/spare_groups_rosebud_das.txt

spare-places: $(ENGINE)/final.def $(TOP)/final.def scripts/spare_check.py
	$(call spare_check,pc_engine,$(ENGINE)/final.def,$(ENGINE_LEFS),--places doc/spare_groups_pc_engine.txt)
	$(call spare_check,rosebud_das,$(TOP)/final.def,$(TOP_LEFS),--revision 16 --places doc/spare_groups_rosebud_das.txt)

# Each level's routed layout with its spare cells coloured, for the run
# record
spare-pictures: $(ENGINE)/spares.png $(TOP)/spares.png

$(ENGINE)/spares.png: $(ENGINE)/final.def scripts/picture.tcl
	$(call picture,$(ENGINE)/final.def,$@,$(ENGINE)/spares_picture.log,spare_*,)

$(TOP)/spares.png: $(TOP)/final.def scripts/picture.tcl
	$(call picture,$(TOP)/final.def,$@,$(TOP)/spares_picture.log,spare_*,$(ENGINE)/pc_engine.lef)

# ---------------------------------------------------------------------------
# layout_checks.mk
# Flat timing, insertion delay and TopMetal2 checks
# ---------------------------------------------------------------------------

include tools/checks.mk

.PHONY: check-flat-timing check-insertion check-tm2 check-layout-bad

BUILD                      ?= build
LAYOUT_CHECK_OUT           := $(BUILD)/checks_layout
LAYOUT_CHECK_SCRATCH       := $(BUILD)/checks_layout/spoiled
LAYOUT_CHECK_LAYOUTS       := $(BUILD)
LAYOUT_CHECK_ENGINE        := $(LAYOUT_CHECK_LAYOUTS)/pc_engine
LAYOUT_CHECK_TOP           := $(LAYOUT_CHECK_LAYOUTS)/rosebud_das
LAYOUT_CHECK_ENGINES       := u_engine0 u_engine1 u_engine2 u_engine3
LAYOUT_CHECK_SDC           := constraints/rosebud_das.sdc
LAYOUT_CHECK_MAP           = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# Libraries and RC of each corner
LAYOUT_CHECK_CELLS_slow    := slow_1p08V_125C
LAYOUT_CHECK_CELLS_fast    := fast_1p32V_m40C
LAYOUT_CHECK_MEMORIES_slow := slow_1p08V_125C
LAYOUT_CHECK_MEMORIES_fast := fast_1p32V_m55C
LAYOUT_CHECK_RC_slow       := 1.12
LAYOUT_CHECK_RC_fast       := 0.88

# Recursive, since the kit's variables are set in the Makefile
LAYOUT_CHECK_MACROS        = $(sort $(TOP_MACROS) $(ENGINE_MACROS))
LAYOUT_CHECK_LEFS          = $(IHP_TECH_LEF) $(IHP_CELLS_LEF) $(foreach macro,$(LAYOUT_CHECK_MACROS),$(IHP_SRAM)/lef/$(macro).lef)
layout_check_memory        = $(firstword $(wildcard $(IHP_PLATFORM)/lib/$(1)_$(2).lib $(IHP_SRAM)/lib/$(1)_$(2).lib))
layout_check_libs          = $(IHP_PLATFORM)/lib/sg13g2_stdcell_$(LAYOUT_CHECK_CELLS_$(1)).lib \
                             $(foreach macro,$(LAYOUT_CHECK_MACROS),$(call layout_check_memory,$(macro),$(LAYOUT_CHECK_MEMORIES_$(1))))

# The flow extracts one nominal SPEF a level. Each corner scales its
# capacitance by the spread that the sign-off gives IHP's rules (max RC at
# the slow corner, min RC at the fast one), and resistance stays nominal.
# Each level's SPEF comes from the folder that its netlist comes from.
$(LAYOUT_CHECK_SCRATCH)/pc_engine_%.spef: $(LAYOUT_CHECK_ENGINE)/final.spef
	$(call layout_check_rc,$<,$(LAYOUT_CHECK_RC_$*),$@)

$(LAYOUT_CHECK_SCRATCH)/rosebud_das_%.spef: $(LAYOUT_CHECK_TOP)/final.spef
	$(call layout_check_rc,$<,$(LAYOUT_CHECK_RC_$*),$@)

# $(call layout_check_rc,SPEF,SCALE,OUTPUT)
layout_check_rc            = \
    mkdir -p $(@D) && \
    sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(2) PF/' $(1) > $(3).part && \
    grep -qx '\*C_UNIT $(2) PF' $(3).part && mv $(3).part $(3) \
    || { echo "FAIL $(1) has no capacitance unit of 1 PF to scale"; rm -f $(3).part; exit 1; }

LAYOUT_CHECK_SPEFS         := $(foreach level,pc_engine rosebud_das,$(foreach corner,slow fast,$(LAYOUT_CHECK_SCRATCH)/$(level)_$(corner).spef))
LAYOUT_CHECK_NETLISTS      := $(LAYOUT_CHECK_ENGINE)/final.v $(LAYOUT_CHECK_TOP)/final.v

# ---------------------------------------------------------------------------
# Flat sessions
# ---------------------------------------------------------------------------

# $(call layout_check_flat,SCRIPT,CORNER,MODE,ENGINE_NETLIST,LOG,REPORT,SETTINGS)
# Each session reads one corner. Its verdict lines are shown, or the end of
# its log where it stopped before any.
layout_check_flat          = \
    { FLAT_LEFS='$(LAYOUT_CHECK_LEFS)' FLAT_LIBS='$(call layout_check_libs,$(2))' FLAT_CORNER=$(2) FLAT_MODE=$(3) \
      FLAT_ENGINE_V=$(4) FLAT_TOP_V=$(LAYOUT_CHECK_TOP)/final.v FLAT_ENGINES='$(LAYOUT_CHECK_ENGINES)' \
      FLAT_ENGINE_SPEF=$(LAYOUT_CHECK_SCRATCH)/pc_engine_$(2).spef FLAT_TOP_SPEF=$(LAYOUT_CHECK_SCRATCH)/rosebud_das_$(2).spef \
      FLAT_SDC=$(LAYOUT_CHECK_SDC) FLAT_REPORT=$(6) $(7) \
      $(call layout_script,$(1),$(5)); \
      status=$$?; grep -E '^(PASS|FAIL|INFO) ' $(5) || tail -20 $(5); test $$status -eq 0; }

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

# Every grade, corner and mode runs, whatever the ones before it gave. The
# 125 MHz grade's files keep release 1.5's names, and the 133 MHz grade's
# end in _133. Hold is held to the specification's 30 ps margin at both
# grades, setup to zero.
FLAT_GRADES                := 125 133
FLAT_PERIOD_125            := 8.0
FLAT_PERIOD_133            := 7.5
FLAT_SUFFIX_125            :=
FLAT_SUFFIX_133            := _133
FLAT_HOLD_MARGIN           := 0.030
flat_name                   = $(LAYOUT_CHECK_OUT)/flat_$(1)_$(2)$(FLAT_SUFFIX_$(3))

check-flat-timing: $(LAYOUT_CHECK_SPEFS) $(LAYOUT_CHECK_NETLISTS)
	@mkdir -p $(LAYOUT_CHECK_OUT); failed=0; \
	$(foreach grade,$(FLAT_GRADES),$(foreach corner,slow fast,$(foreach mode,func shift capture, \
	    $(call layout_check_flat,scripts/flat_timing.tcl,$(corner),$(mode),$(LAYOUT_CHECK_ENGINE)/final.v, \
	        $(call flat_name,$(mode),$(corner),$(grade)).log,$(call flat_name,$(mode),$(corner),$(grade)).rpt, \
	        GRADE_PERIOD=$(FLAT_PERIOD_$(grade)) FLAT_HOLD_MARGIN=$(FLAT_HOLD_MARGIN) \
	        FLAT_TABLE=$(call flat_name,$(mode),$(corner),$(grade)).tsv) || failed=1;))) \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Clock insertion delay
# ---------------------------------------------------------------------------

# The limit and the port registers' window hold at the slow corner, with
# 50 ps to spare under the SoC's 5.1 ns. The fast corner is recorded only.
INSERTION_LIMIT            := 5.05
INSERTION_WINDOW           := 4.8 5.05

check-insertion: $(LAYOUT_CHECK_SPEFS) $(LAYOUT_CHECK_NETLISTS)
	@mkdir -p $(LAYOUT_CHECK_OUT); failed=0; \
	$(call layout_check_flat,scripts/clock_insertion.tcl,slow,func,$(LAYOUT_CHECK_ENGINE)/final.v, \
	    $(LAYOUT_CHECK_OUT)/insertion_slow.log,$(LAYOUT_CHECK_OUT)/insertion_slow.rpt, \
	    FLAT_TABLE=$(LAYOUT_CHECK_OUT)/insertion_slow.tsv INSERTION_LIMIT=$(INSERTION_LIMIT) \
	    INSERTION_WINDOW='$(INSERTION_WINDOW)') || failed=1; \
	$(call layout_check_flat,scripts/clock_insertion.tcl,fast,func,$(LAYOUT_CHECK_ENGINE)/final.v, \
	    $(LAYOUT_CHECK_OUT)/insertion_fast.log,$(LAYOUT_CHECK_OUT)/insertion_fast.rpt, \
	    FLAT_TABLE=$(LAYOUT_CHECK_OUT)/insertion_fast.tsv INSERTION_LIMIT= \
	    INSERTION_WINDOW='$(INSERTION_WINDOW)') || failed=1; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# TopMetal2 spacing
# ---------------------------------------------------------------------------

# $(call layout_check_tm2,GDS,LOG,LYRDB)
layout_check_tm2           = \
    { if test -s $(1); then \
          $(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(1) --top rosebud_das --map $(LAYOUT_CHECK_MAP) --lyrdb $(3) > $(2) 2>&1; \
      else \
          echo "FAIL $(1) is missing" > $(2); false; \
      fi; \
      status=$$?; grep -E '^(PASS|FAIL|INFO|    ) ' $(2) || tail -20 $(2); test $$status -eq 0; }

check-tm2: $(LAYOUT_CHECK_TOP)/final.gds
	@mkdir -p $(LAYOUT_CHECK_OUT)
	@$(call layout_check_tm2,$(LAYOUT_CHECK_TOP)/final.gds,$(LAYOUT_CHECK_OUT)/tm2.log,$(LAYOUT_CHECK_OUT)/tm2.lyrdb)

# ---------------------------------------------------------------------------
# Spoiled inputs
# ---------------------------------------------------------------------------

# The engine's netlist with its clock tree's sg13g2_buf_16 turned into
# sg13g2_buf_1, which makes every engine register's clock late, and the
# top's GDS with its longest TopMetal2 strap widened to 7 um, 4.5 um from
# its neighbour. Each check must fail on its spoiled input with a verdict
# line. A failure without one is a check that did not run.
LAYOUT_CHECK_BAD           := $(LAYOUT_CHECK_SCRATCH)/bad

# The spoiled insertion run is held to 5.5 ns, which the real layout meets,
# so that its failure comes from the spoil alone.
LAYOUT_CHECK_BAD_LIMIT     := 5.5

$(LAYOUT_CHECK_BAD)/pc_engine.v: $(LAYOUT_CHECK_ENGINE)/final.v
	mkdir -p $(@D)
	sed -e 's/^\( *\)sg13g2_buf_16 /\1sg13g2_buf_1 /' $< > $@
	! grep -q 'sg13g2_buf_16 ' $@

# $(call layout_check_must_fail,NAME,LOG,COMMAND)
layout_check_must_fail     = \
    if $(3); then \
        echo "check-layout-bad: $(1) passed its spoiled input"; failed=1; \
    elif ! grep -q '^FAIL ' $(2); then \
        echo "check-layout-bad: $(1) did not run on its spoiled input"; failed=1; \
    else \
        echo "check-layout-bad: $(1) failed on its spoiled input, as it must"; \
    fi

check-layout-bad: $(LAYOUT_CHECK_SPEFS) $(LAYOUT_CHECK_NETLISTS) $(LAYOUT_CHECK_BAD)/pc_engine.v $(LAYOUT_CHECK_TOP)/final.gds
	@mkdir -p $(LAYOUT_CHECK_OUT) $(LAYOUT_CHECK_BAD); failed=0; \
	$(call layout_check_must_fail,check-flat-timing,$(LAYOUT_CHECK_BAD)/flat.log, \
	    $(call layout_check_flat,scripts/flat_timing.tcl,slow,func,$(LAYOUT_CHECK_BAD)/pc_engine.v, \
	        $(LAYOUT_CHECK_BAD)/flat.log,$(LAYOUT_CHECK_BAD)/flat.rpt, \
	        GRADE_PERIOD=$(FLAT_PERIOD_125) FLAT_HOLD_MARGIN=$(FLAT_HOLD_MARGIN) FLAT_TABLE=$(LAYOUT_CHECK_BAD)/flat.tsv)); \
	$(call layout_check_must_fail,check-insertion,$(LAYOUT_CHECK_BAD)/insertion.log, \
	    $(call layout_check_flat,scripts/clock_insertion.tcl,slow,func,$(LAYOUT_CHECK_BAD)/pc_engine.v, \
	        $(LAYOUT_CHECK_BAD)/insertion.log,$(LAYOUT_CHECK_BAD)/insertion.rpt, \
	        FLAT_TABLE=$(LAYOUT_CHECK_BAD)/insertion.tsv INSERTION_LIMIT=$(LAYOUT_CHECK_BAD_LIMIT) \
	        INSERTION_WINDOW='$(INSERTION_WINDOW)')); \
	$(KLAYOUT_PYTHON) scripts/widen_strap.py $(LAYOUT_CHECK_TOP)/final.gds --top rosebud_das --map $(LAYOUT_CHECK_MAP) \
	    --width 7 -o $(LAYOUT_CHECK_BAD)/final.gds > $(LAYOUT_CHECK_BAD)/widen.log 2>&1 \
	    || { tail -5 $(LAYOUT_CHECK_BAD)/widen.log; rm -f $(LAYOUT_CHECK_BAD)/final.gds; failed=1; }; \
	$(call layout_check_must_fail,check-tm2,$(LAYOUT_CHECK_BAD)/tm2.log, \
	    $(call layout_check_tm2,$(LAYOUT_CHECK_BAD)/final.gds,$(LAYOUT_CHECK_BAD)/tm2.log,$(LAYOUT_CHECK_BAD)/tm2.lyrdb)); \
	test $$failed -eq 0

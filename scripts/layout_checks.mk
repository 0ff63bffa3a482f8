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

# Libraries and the sign-off's parasitics of each corner
LAYOUT_CHECK_CELLS_slow    := slow_1p08V_125C
LAYOUT_CHECK_CELLS_fast    := fast_1p32V_m40C
LAYOUT_CHECK_MEMORIES_slow := slow_1p08V_125C
LAYOUT_CHECK_MEMORIES_fast := fast_1p32V_m55C
LAYOUT_CHECK_SPEF_slow     := slow_1p08V_125C
LAYOUT_CHECK_SPEF_fast     := fast_1p32V_m40C

# Recursive, since the kit's variables are set in the Makefile
LAYOUT_CHECK_MACROS        = $(sort $(TOP_MACROS) $(ENGINE_MACROS))
LAYOUT_CHECK_LEFS          = $(IHP_TECH_LEF) $(IHP_CELLS_LEF) $(foreach macro,$(LAYOUT_CHECK_MACROS),$(IHP_SRAM)/lef/$(macro).lef)
layout_check_memory        = $(firstword $(wildcard $(IHP_PLATFORM)/lib/$(1)_$(2).lib $(IHP_SRAM)/lib/$(1)_$(2).lib))
layout_check_libs          = $(IHP_PLATFORM)/lib/sg13g2_stdcell_$(LAYOUT_CHECK_CELLS_$(1)).lib \
                             $(foreach macro,$(LAYOUT_CHECK_MACROS),$(call layout_check_memory,$(macro),$(LAYOUT_CHECK_MEMORIES_$(1))))

# The hand-off views' maximum and minimum RC (Makefile, handoff) are the
# flow's nominal SPEF with its capacitance scaled by the spread that the
# sign-off gives IHP's rules, and resistance left nominal. The flat checks
# read the sign-off's own corners instead.
LAYOUT_CHECK_RC_slow       := 1.12
LAYOUT_CHECK_RC_fast       := 0.88

# $(call layout_check_rc,SPEF,SCALE,OUTPUT)
layout_check_rc            = \
    mkdir -p $(@D) && \
    sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(2) PF/' $(1) > $(3).part && \
    grep -qx '\*C_UNIT $(2) PF' $(3).part && mv $(3).part $(3) \
    || { echo "FAIL $(1) has no capacitance unit of 1 PF to scale"; rm -f $(3).part; exit 1; }

# ---------------------------------------------------------------------------
# Sign-off run folders
# ---------------------------------------------------------------------------

# Each grade reads the netlists and parasitics of its own whole runs, one
# folder a level. A side run can point FLAT_RUNS, or a single folder,
# elsewhere. Every folder must hold the layout of record, the final.def of
# LAYOUT_CHECK_ENGINE or LAYOUT_CHECK_TOP.
FLAT_RUNS                  ?= build/signoff
FLAT_ENGINE_RUN_125        ?= $(FLAT_RUNS)/pc_engine
FLAT_TOP_RUN_125           ?= $(FLAT_RUNS)/rosebud_das
FLAT_ENGINE_RUN_133        ?= $(FLAT_RUNS)/pc_engine_133
FLAT_TOP_RUN_133           ?= $(FLAT_RUNS)/rosebud_das_133

# ---------------------------------------------------------------------------
# Flat sessions
# ---------------------------------------------------------------------------

# $(call layout_check_flat,SCRIPT,CORNER,MODE,ENGINE_RUN,TOP_RUN,LOG,REPORT,SETTINGS)
# Each session reads one corner. Its verdict lines are shown, or the end of
# its log where it stopped before any.
layout_check_flat          = \
    { FLAT_LEFS='$(LAYOUT_CHECK_LEFS)' FLAT_LIBS='$(call layout_check_libs,$(2))' FLAT_CORNER=$(2) FLAT_MODE=$(3) \
      FLAT_PARASITICS=$(LAYOUT_CHECK_SPEF_$(2)) FLAT_ENGINES='$(LAYOUT_CHECK_ENGINES)' \
      FLAT_ENGINE_RUN=$(4) FLAT_ENGINE_RECORD=$(LAYOUT_CHECK_ENGINE)/final.def \
      FLAT_TOP_RUN=$(5) FLAT_TOP_RECORD=$(LAYOUT_CHECK_TOP)/final.def \
      FLAT_SDC=$(LAYOUT_CHECK_SDC) FLAT_REPORT=$(7) $(8) \
      $(call layout_script,$(1),$(6)); \
      status=$$?; grep -E '^(PASS|FAIL|INFO) ' $(6) || tail -20 $(6); test $$status -eq 0; }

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

# The checks that read the sign-off's runs, which make signoff starts after
# the whole runs of both levels and grades
FLAT_CHECKS                := check-flat-timing check-insertion check-layout-bad

check-flat-timing:
	@mkdir -p $(LAYOUT_CHECK_OUT); failed=0; \
	$(foreach grade,$(FLAT_GRADES),$(foreach corner,slow fast,$(foreach mode,func shift capture, \
	    $(call layout_check_flat,scripts/flat_timing.tcl,$(corner),$(mode),$(FLAT_ENGINE_RUN_$(grade)),$(FLAT_TOP_RUN_$(grade)), \
	        $(call flat_name,$(mode),$(corner),$(grade)).log,$(call flat_name,$(mode),$(corner),$(grade)).rpt, \
	        GRADE_PERIOD=$(FLAT_PERIOD_$(grade)) FLAT_HOLD_MARGIN=$(FLAT_HOLD_MARGIN) \
	        FLAT_TABLE=$(call flat_name,$(mode),$(corner),$(grade)).tsv) || failed=1;))) \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Clock insertion delay
# ---------------------------------------------------------------------------

# The limit and the port registers' window hold at the slow corner, with
# 50 ps to spare under the SoC's 5.1 ns. The fast corner is recorded only.
# Both grades are read, each from its own runs, since their folders are
# separate copies of the one layout.
INSERTION_LIMIT            := 5.05
INSERTION_WINDOW           := 4.8 5.05
insertion_name              = $(LAYOUT_CHECK_OUT)/insertion_$(1)$(FLAT_SUFFIX_$(2))

check-insertion:
	@mkdir -p $(LAYOUT_CHECK_OUT); failed=0; \
	$(foreach grade,$(FLAT_GRADES), \
	    $(call layout_check_flat,scripts/clock_insertion.tcl,slow,func,$(FLAT_ENGINE_RUN_$(grade)),$(FLAT_TOP_RUN_$(grade)), \
	        $(call insertion_name,slow,$(grade)).log,$(call insertion_name,slow,$(grade)).rpt, \
	        GRADE_PERIOD=$(FLAT_PERIOD_$(grade)) FLAT_TABLE=$(call insertion_name,slow,$(grade)).tsv \
	        INSERTION_LIMIT=$(INSERTION_LIMIT) INSERTION_WINDOW='$(INSERTION_WINDOW)') || failed=1; \
	    $(call layout_check_flat,scripts/clock_insertion.tcl,fast,func,$(FLAT_ENGINE_RUN_$(grade)),$(FLAT_TOP_RUN_$(grade)), \
	        $(call insertion_name,fast,$(grade)).log,$(call insertion_name,fast,$(grade)).rpt, \
	        GRADE_PERIOD=$(FLAT_PERIOD_$(grade)) FLAT_TABLE=$(call insertion_name,fast,$(grade)).tsv \
	        INSERTION_LIMIT= INSERTION_WINDOW='$(INSERTION_WINDOW)') || failed=1;) \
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

# Copies of the 125 MHz grade's engine run, each with one fault and links
# to the rest of the run's files:
#   slow_clock    the netlist's clock-tree sg13g2_buf_16 turned into
#                 sg13g2_buf_1, which makes every engine register's clock late
#   no_spef       the slow corner's SPEF missing
#   cut_net       one loaded net's parasitics taken out of the slow SPEF
#   other_layout  final.def one byte off the layout of record
#   other_record  report.json with another hash of the layout of record
# and the top's GDS with its longest TopMetal2 strap widened to 7 um, 4.5 um
# from its neighbour. Each check must fail on its spoiled input with a
# verdict line that names the fault. A failure without one is a check that
# did not run.
LAYOUT_CHECK_BAD           := $(LAYOUT_CHECK_SCRATCH)/bad
LAYOUT_CHECK_BAD_RUN        = $(FLAT_ENGINE_RUN_125)
LAYOUT_CHECK_BAD_SPEF      := parasitics/$(LAYOUT_CHECK_SPEF_slow).spef
LAYOUT_CHECK_BAD_HASH      := $(shell printf '%064d' 0)

# The spoiled insertion run is held to 5.5 ns, which the real layout meets,
# so that its failure comes from the spoil alone.
LAYOUT_CHECK_BAD_LIMIT     := 5.5

# $(call layout_check_copy,NAME): the spoiled run NAME, every file a link
layout_check_copy          = \
    rm -rf $(LAYOUT_CHECK_BAD)/$(1) && mkdir -p $(LAYOUT_CHECK_BAD)/$(1)/layout $(LAYOUT_CHECK_BAD)/$(1)/parasitics && \
    for file in layout/final.v layout/final.def report.json $(foreach corner,slow fast,parasitics/$(LAYOUT_CHECK_SPEF_$(corner)).spef); do \
        test -f $(LAYOUT_CHECK_BAD_RUN)/$$file || { echo "check-layout-bad: $(LAYOUT_CHECK_BAD_RUN)/$$file is missing"; exit 1; }; \
        ln -s $(abspath $(LAYOUT_CHECK_BAD_RUN))/$$file $(LAYOUT_CHECK_BAD)/$(1)/$$file; \
    done

# $(call layout_check_spoil,NAME,FILE): FILE of the spoiled run NAME, now a
# copy of its own, must differ from the real one
layout_check_spoil         = \
    ! cmp -s $(LAYOUT_CHECK_BAD_RUN)/$(2) $(LAYOUT_CHECK_BAD)/$(1)/$(2) \
    || { echo "check-layout-bad: $(LAYOUT_CHECK_BAD)/$(1)/$(2) is not spoiled"; exit 1; }

# $(call layout_check_must_fail,NAME,LOG,COMMAND,FAULT)
layout_check_must_fail     = \
    if $(3); then \
        echo "check-layout-bad: $(1) passed its spoiled input"; failed=1; \
    elif ! grep -q '^FAIL .*$(4)' $(2); then \
        echo "check-layout-bad: $(1) did not fail on its spoiled input for '$(4)'"; failed=1; \
    else \
        echo "check-layout-bad: $(1) failed on its spoiled input, as it must"; \
    fi

# $(call layout_check_bad_flat,NAME,FAULT): flat timing, slow corner and
# func mode, on the spoiled run NAME
layout_check_bad_flat      = \
    $(call layout_check_must_fail,check-flat-timing on $(1),$(LAYOUT_CHECK_BAD)/$(1).log, \
        $(call layout_check_flat,scripts/flat_timing.tcl,slow,func,$(LAYOUT_CHECK_BAD)/$(1),$(FLAT_TOP_RUN_125), \
            $(LAYOUT_CHECK_BAD)/$(1).log,$(LAYOUT_CHECK_BAD)/$(1).rpt, \
            GRADE_PERIOD=$(FLAT_PERIOD_125) FLAT_HOLD_MARGIN=$(FLAT_HOLD_MARGIN) FLAT_TABLE=$(LAYOUT_CHECK_BAD)/$(1).tsv),$(2))

check-layout-bad: $(LAYOUT_CHECK_TOP)/final.gds
	@mkdir -p $(LAYOUT_CHECK_OUT) $(LAYOUT_CHECK_BAD)
	@$(call layout_check_copy,slow_clock)
	@rm $(LAYOUT_CHECK_BAD)/slow_clock/layout/final.v
	@sed -e 's/^\( *\)sg13g2_buf_16 /\1sg13g2_buf_1 /' $(LAYOUT_CHECK_BAD_RUN)/layout/final.v > $(LAYOUT_CHECK_BAD)/slow_clock/layout/final.v
	@! grep -q 'sg13g2_buf_16 ' $(LAYOUT_CHECK_BAD)/slow_clock/layout/final.v
	@$(call layout_check_spoil,slow_clock,layout/final.v)
	@$(call layout_check_copy,no_spef)
	@rm $(LAYOUT_CHECK_BAD)/no_spef/$(LAYOUT_CHECK_BAD_SPEF)
	@$(call layout_check_copy,cut_net)
	@rm $(LAYOUT_CHECK_BAD)/cut_net/$(LAYOUT_CHECK_BAD_SPEF)
	@awk 'BEGIN { RS = ""; ORS = "\n\n" } \
	     !cut && /^\*D_NET/ && /\n\*I [^ \n]+ I / && !/\n\*P / { cut = $$2; next } { print } \
	     END { if (!cut) exit 1 }' \
	    $(LAYOUT_CHECK_BAD_RUN)/$(LAYOUT_CHECK_BAD_SPEF) > $(LAYOUT_CHECK_BAD)/cut_net/$(LAYOUT_CHECK_BAD_SPEF)
	@$(call layout_check_spoil,cut_net,$(LAYOUT_CHECK_BAD_SPEF))
	@$(call layout_check_copy,other_layout)
	@rm $(LAYOUT_CHECK_BAD)/other_layout/layout/final.def
	@cp $(LAYOUT_CHECK_BAD_RUN)/layout/final.def $(LAYOUT_CHECK_BAD)/other_layout/layout/final.def
	@printf '#' | dd of=$(LAYOUT_CHECK_BAD)/other_layout/layout/final.def bs=1 count=1 conv=notrunc status=none
	@test $$(cmp -l $(LAYOUT_CHECK_BAD_RUN)/layout/final.def $(LAYOUT_CHECK_BAD)/other_layout/layout/final.def | wc -l) -eq 1
	@$(call layout_check_copy,other_record)
	@rm $(LAYOUT_CHECK_BAD)/other_record/report.json
	@sed -E 's#("[^"]*final\.def": ")[0-9a-f]{64}#\1$(LAYOUT_CHECK_BAD_HASH)#' \
	    $(LAYOUT_CHECK_BAD_RUN)/report.json > $(LAYOUT_CHECK_BAD)/other_record/report.json
	@$(call layout_check_spoil,other_record,report.json)
	@failed=0; \
	$(call layout_check_bad_flat,slow_clock,worst slack); \
	$(call layout_check_must_fail,check-insertion on slow_clock,$(LAYOUT_CHECK_BAD)/insertion.log, \
	    $(call layout_check_flat,scripts/clock_insertion.tcl,slow,func,$(LAYOUT_CHECK_BAD)/slow_clock,$(FLAT_TOP_RUN_125), \
	        $(LAYOUT_CHECK_BAD)/insertion.log,$(LAYOUT_CHECK_BAD)/insertion.rpt, \
	        GRADE_PERIOD=$(FLAT_PERIOD_125) FLAT_TABLE=$(LAYOUT_CHECK_BAD)/insertion.tsv \
	        INSERTION_LIMIT=$(LAYOUT_CHECK_BAD_LIMIT) INSERTION_WINDOW='$(INSERTION_WINDOW)'),sinks over); \
	$(call layout_check_bad_flat,no_spef,$(LAYOUT_CHECK_BAD_SPEF) is missing); \
	$(call layout_check_bad_flat,cut_net,loaded nets without parasitics); \
	$(call layout_check_bad_flat,other_layout,is not the layout of record); \
	$(call layout_check_bad_flat,other_record,report.json records); \
	$(KLAYOUT_PYTHON) scripts/widen_strap.py $(LAYOUT_CHECK_TOP)/final.gds --top rosebud_das --map $(LAYOUT_CHECK_MAP) \
	    --width 7 -o $(LAYOUT_CHECK_BAD)/final.gds > $(LAYOUT_CHECK_BAD)/widen.log 2>&1 \
	    || { tail -5 $(LAYOUT_CHECK_BAD)/widen.log; rm -f $(LAYOUT_CHECK_BAD)/final.gds; failed=1; }; \
	$(call layout_check_must_fail,check-tm2,$(LAYOUT_CHECK_BAD)/tm2.log, \
	    $(call layout_check_tm2,$(LAYOUT_CHECK_BAD)/final.gds,$(LAYOUT_CHECK_BAD)/tm2.log,$(LAYOUT_CHECK_BAD)/tm2.lyrdb),); \
	test $$failed -eq 0

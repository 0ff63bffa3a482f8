# ---------------------------------------------------------------------------
# tools.mk
# Tool commands and options for the Makefile
# ---------------------------------------------------------------------------

THREADS         := 4

GATESYN         := gatesyn
LAYPNR          := laypnr
EQCHECK         := eqcheck
POPPY           := poppy
OPENROAD        := openroad

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# $(call synthesize,TOP,NETLIST,FILES,BLACKBOXES,SDC,LIBS,TECH_LEF,DONT_USE,TIE_HIGH,TIE_LOW,CLOCK_GATE)
synthesize = \
    SYNTH_TOP='$(1)' SYNTH_NETLIST='$(2)' SYNTH_FILES='$(3)' SYNTH_BLACKBOX='$(4)' \
    SYNTH_SDC='$(5)' SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS='$(6)' SYNTH_TECH_LEF='$(7)' \
    SYNTH_DONT_USE='$(8)' SYNTH_TIE_HIGH='$(9)' SYNTH_TIE_LOW='$(10)' SYNTH_CLOCK_GATE='$(11)' \
    SYNTH_RESETS='$(SYNTH_RESETS)' SYNTH_THREADS=$(THREADS) \
    $(GATESYN) tools/synth.tcl > $(basename $(2)).log 2>&1 \
    || { tail -20 $(basename $(2)).log; exit 1; }

SYNTH_SETTINGS   = $(shell $(GATESYN) --version)

IHP_DONT_USE    := sg13g2_IOPad* sg13g2_sighold
IHP_TIE_HIGH    := sg13g2_tiehi L_HI
IHP_TIE_LOW     := sg13g2_tielo L_LO
IHP_CLOCK_GATE  := sg13g2_slgcp_1

SKY_DONT_USE    := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*
SKY_TIE_HIGH    := sky130_fd_sc_hd__conb_1 HI
SKY_TIE_LOW     := sky130_fd_sc_hd__conb_1 LO
SKY_CLOCK_GATE  := sky130_fd_sc_hd__sdlclkp_1

IHP_SETTINGS     = $(IHP_DONT_USE) $(IHP_TIE_HIGH) $(IHP_TIE_LOW) $(IHP_CLOCK_GATE)
SKY_SETTINGS     = $(SKY_DONT_USE) $(SKY_TIE_HIGH) $(SKY_TIE_LOW) $(SKY_CLOCK_GATE)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# $(call layout,LEVEL,STAGE,LOG)
layout = \
    FLOW_HOOKS=tools/hooks \
    $(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(3) flow/$(1)/$(2).tcl > /dev/null 2>&1 \
    || { tail -30 $(3); exit 1; }

LAYOUT_SETTINGS  = $(shell $(LAYPNR) -version) threads=$(THREADS)

# $(call picture,DEF,PNG,LOG,GROUPS)
picture = \
    QT_QPA_PLATFORM=offscreen PICTURE_DEF='$(1)' PICTURE_PNG='$(2)' PICTURE_GROUPS='$(4)' \
    $(OPENROAD) -gui -no_splash -no_init scripts/picture.tcl > $(3) 2>&1 \
    && test -s $(2) || { tail -20 $(3); exit 1; }

# $(call check_floorplan,STAGE,DEF,LEFS,LIBS,SDC,TARGETS,LOG)
check_floorplan = \
    CHECK_STAGE=$(1) CHECK_DEF='$(2)' CHECK_LEFS='$(3)' CHECK_LIBS='$(4)' CHECK_SDC='$(5)' CHECK_TARGETS='$(6)' \
    $(OPENROAD) -exit -no_splash -no_init scripts/check_floorplan.tcl > $(7) 2>&1; \
    status=$$?; grep -E '^(PASS|FAIL|N/A) ' $(7); test $$status -eq 0

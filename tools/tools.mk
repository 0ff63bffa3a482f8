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
KLAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# $(call synthesize,TOP,NETLIST,FILES,BLACKBOXES,SDC,LIBS,TECH_LEF,DONT_USE,TIE_HIGH,TIE_LOW,CLOCK_GATE)
synthesize = \
    rm -rf $(basename $(2)).stages; \
    SYNTH_TOP='$(1)' SYNTH_NETLIST='$(2)' SYNTH_FILES='$(3)' SYNTH_BLACKBOX='$(4)' \
    SYNTH_SDC='$(5)' SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS='$(6)' SYNTH_TECH_LEF='$(7)' \
    SYNTH_DONT_USE='$(8)' SYNTH_TIE_HIGH='$(9)' SYNTH_TIE_LOW='$(10)' SYNTH_CLOCK_GATE='$(11)' \
    SYNTH_RESETS='$(SYNTH_RESETS)' SYNTH_THREADS=$(THREADS) SYNTH_STAGES='$(basename $(2)).stages' \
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
    FLOW_HOOKS=tools/hooks FLOW_BUILD='$(BUILD)' FLOW_EXTRACTOR='$(OPENROAD)' \
    $(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(3) flow/$(1)/$(2).tcl > /dev/null 2>&1 \
    || { tail -30 $(3); exit 1; }

# $(call timing_view,LEVEL,CORNER,LOG): one corner a session
timing_view = \
    FLOW_HOOKS=tools/hooks FLOW_BUILD='$(BUILD)' FLOW_LEVEL=$(1) FLOW_CORNERS=$(2) \
    $(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(3) flow/views.tcl > /dev/null 2>&1 \
    || { tail -30 $(3); exit 1; }

# $(call mode_view,LEVEL,MODE,CORNERS,LOG): one mode a session
mode_view = \
    FLOW_HOOKS=tools/hooks FLOW_BUILD='$(BUILD)' FLOW_LEVEL=$(1) FLOW_MODE=$(2) FLOW_CORNERS='$(3)' \
    $(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(4) flow/views.tcl > /dev/null 2>&1 \
    || { tail -30 $(4); exit 1; }

# $(call abstract,LEVEL,LOG)
abstract = \
    FLOW_HOOKS=tools/hooks FLOW_BUILD='$(BUILD)' FLOW_LEVEL=$(1) \
    $(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(2) flow/abstract.tcl > /dev/null 2>&1 \
    || { tail -30 $(2); exit 1; }

LAYOUT_SETTINGS  = $(shell $(LAYPNR) -version) extraction $(shell $(OPENROAD) -version) threads=$(THREADS)

# ---------------------------------------------------------------------------
# Open tools
# ---------------------------------------------------------------------------

# $(call picture,DEF,PNG,LOG,GROUPS,LEFS)
picture = \
    QT_QPA_PLATFORM=offscreen PICTURE_DEF='$(1)' PICTURE_PNG='$(2)' PICTURE_GROUPS='$(4)' PICTURE_LEFS='$(5)' \
    timeout 300 $(OPENROAD) -gui -no_splash -no_init scripts/picture.tcl > $(3) 2>&1 \
    && test -s $(2) || { tail -20 $(3); exit 1; }

# $(call check_floorplan,STAGE,DEF,LEFS,LIBS,SDC,TARGETS,LOG)
check_floorplan = \
    CHECK_STAGE=$(1) CHECK_DEF='$(2)' CHECK_LEFS='$(3)' CHECK_LIBS='$(4)' CHECK_SDC='$(5)' CHECK_TARGETS='$(6)' \
    $(OPENROAD) -exit -no_splash -no_init scripts/check_floorplan.tcl > $(7) 2>&1; \
    status=$$?; grep -E '^(PASS|FAIL|N/A) ' $(7); test $$status -eq 0

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# $(call equivalence,TOP,FOLDER,RTL,BLACKBOXES,NETLIST,STAGES,LIBS,CLOCKS)
# eqcheck refuses inputs in its working folder and paths through a link, so
# it runs in the real folder with its inputs one level below. Scan is held
# off: scan_en is 0, and scan_out leaves both designs.
equivalence = \
    rm -rf $(2) && mkdir -p $(2)/golden $(2)/candidate && cd $(2) && folder=$$(pwd -P) && cd $(CURDIR) && \
    $(GATESYN) ref --top $(1) $(addprefix --lib ,$(7)) $(addprefix --blackbox ,$(4)) --remove-port scan_out \
        -o $$folder/golden/reference.v $(3) > $$folder/reference.log 2>&1 && \
    $(PYTHON) scripts/drop_port.py $(5) scan_out -o $$folder/candidate/netlist.v && \
    cp -r $(6) $$folder/golden/stages && \
    { echo "input_paths:"; \
      echo "  - ['golden/reference.v', 'golden/reference.v.boxes']"; \
      echo "  - ['candidate/netlist.v', 'golden/reference.v.boxes']"; \
      echo "verilog_design1_top: '$(1)'"; \
      echo "verilog_design2_top: '$(1)'"; \
      echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(7),'$(realpath $(lib))'))]"; \
      echo "mode: replace"; \
      echo "golden_x: free"; \
      echo "coarse_cells: true"; \
      echo "clock: [$(subst $(space),$(comma) ,$(8))]"; \
      $(if $(word 2,$(8)),echo "control_rule: off";) \
      echo "constants: {scan_en: 0}"; \
      echo "hints: ['golden/stages']"; \
      echo "threads: $(THREADS)"; \
      echo "budget_wall_s: $(EQUIVALENCE_WALL)"; \
      echo "report_json: 'report.json'"; \
      echo "log_file: 'eqcheck.log'"; } > $$folder/job.yaml && \
    cd $$folder && $(EQCHECK) --config job.yaml > run.log 2>&1; \
    status=$$?; tail -3 $$folder/run.log; test $$status -eq 0

EQUIVALENCE_WALL := 900
comma           := ,
space           := $(empty) $(empty)

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

SIGNOFF         := signoff

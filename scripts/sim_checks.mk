# ---------------------------------------------------------------------------
# sim_checks.mk
# Scan shift, four-state and kit comparison simulations
# ---------------------------------------------------------------------------

include tools/sim/sim.mk

.PHONY: check-scan-pc_engine check-scan-rosebud_das check-four-state check-kits check-sim-bad

BUILD            ?= build
PYTHON           ?= python3
SIM_OUT          := $(BUILD)/checks_sim
SIM_SCRATCH      := $(BUILD)/h_sim

# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------

SIM_IHP_CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_IHP_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_SKY_CELLS    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_SKY_SRAM     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog

SIM_IHP_MODELS   := $(SIM_IHP_CELLS)/sg13g2_udp.v $(SIM_IHP_CELLS)/sg13g2_stdcell.v \
                    $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
                                    RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
                                    RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal, \
                                    $(SIM_IHP_SRAM)/$(macro).v)
SIM_SKY_MODELS   := $(SIM_SKY_CELLS)/primitives.v $(SIM_SKY_CELLS)/sky130_fd_sc_hd.v \
                    $(SIM_SKY_SRAM)/sky130_sram_1kbyte_1rw1r_32x256_8.v $(SIM_SKY_SRAM)/sky130_sram_2kbyte_1rw1r_32x512_8.v
SIM_SKY_DEFINES  := FUNCTIONAL UNIT_DELAY=

# The RTL's clock gate wrapper instantiates the IHP cell, so the RTL runs
# with the cell models too.
SIM_RTL          = $(shell $(PYTHON) scripts/rtl_files.py rosebud_das rtl/ihp rtl rtl/gen)

SIM_ENGINE_ODB   := $(BUILD)/pc_engine/7_eco.odb
SIM_ENGINE_FINAL := $(BUILD)/pc_engine/final.v
SIM_TOP_FINAL    := $(BUILD)/rosebud_das/final.v
SIM_ENGINE_SYNTH := $(BUILD)/synth/pc_engine.v
SIM_TOP_SYNTH    := $(BUILD)/synth/rosebud_das.v
SIM_SKY_SYNTH    := $(BUILD)/synth/rosebud_das_sky130.v

# ---------------------------------------------------------------------------
# Verdicts
# ---------------------------------------------------------------------------

# $(call sim_verdict,LOG,WORD): the simulator's exit, the check's PASS line
# and no failure of the project testbench where it runs
sim_verdict = \
    status=$$?; grep -hE '^(ERROR|$(2) |chain .* expected)|(BENCH|$(2)) (PASS|FAIL)' $(1) | head -40; \
    test $$status -eq 0 && grep -q '^$(2) PASS' $(1) && ! grep -q '^BENCH FAIL' $(1)

# $(call sim_rejects,LOG,WORD,WHAT): the check must fail on its own verdict
sim_rejects = \
    status=$$?; grep -hE '$(2) (PASS|FAIL)' $(1); \
    if [ $$status -ne 0 ] && grep -q '$(2) FAIL' $(1); then echo "check-sim-bad: $(3) rejected, as it must be"; \
    else echo "check-sim-bad: $(3) was not rejected"; false; fi

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

# $(call scan_shift,LEVEL,NETLISTS,FOLDER,LOG,BENCH_OPTIONS)
# The chain lengths are those that the scan stitch printed at placement, and
# the period and test pins those of mode shift in the constraints.
scan_shift = \
    rm -rf $(3) && mkdir -p $(3) $(SIM_OUT) && \
    $(PYTHON) scripts/scan_bench.py $(1) --netlist $(firstword $(2)) $(5) -o $(3)/scan_tb.sv && \
    $(call simulate,$(SIM_IHP_MODELS) $(2) $(3)/scan_tb.sv,scan_tb,$(4))

SCAN_ENGINE      := --log $(BUILD)/pc_engine/4_place.log --sdc constraints/pc_engine.sdc
SCAN_TOP         := --log $(BUILD)/rosebud_das/4_place.log --sdc constraints/rosebud_das.sdc \
                    --partition $(BUILD)/pc_engine/4_place.log 4 \
                    --clocks clk_core clk_cfg --resets rst_core_n rst_cfg_n

check-scan-pc_engine: $(SIM_ENGINE_ODB)
	$(call scan_shift,pc_engine,$(SIM_ENGINE_FINAL),$(SIM_SCRATCH)/scan_pc_engine,$(SIM_OUT)/scan_pc_engine.log,$(SCAN_ENGINE)); \
	$(call sim_verdict,$(SIM_OUT)/scan_pc_engine.log,SCAN)

check-scan-rosebud_das: $(BUILD)/rosebud_das/7_eco.odb $(SIM_ENGINE_ODB)
	$(call scan_shift,rosebud_das,$(SIM_TOP_FINAL) $(SIM_ENGINE_FINAL),$(SIM_SCRATCH)/scan_rosebud_das,$(SIM_OUT)/scan_rosebud_das.log,$(SCAN_TOP)); \
	$(call sim_verdict,$(SIM_OUT)/scan_rosebud_das.log,SCAN)

# Chain integrity patterns
.PHONY: scan-patterns check-scan-patterns check-patterns-pc_engine check-patterns-rosebud_das check-scan-bad

# The tester's flush and 0011 patterns of each level, in STIL, are written
# from the routed netlists and the stitch's chain lengths by scan-patterns
# and kept in tests/cases/scan. check-scan-patterns writes them anew and
# fails where they differ from the kept files.
SCAN_PATTERNS    := tests/cases/scan

# $(call scan_patterns,LEVEL,NETLIST,LOG,FILE,OPTIONS)
scan_patterns = \
    $(PYTHON) scripts/scan_patterns.py $(1) --netlist $(2) --log $(3) --sdc constraints/$(1).sdc \
        --liberty $(IHP_CELLS_SLOW) $(SCAN_PATTERNS_$(1)) -o $(4) $(5)

SCAN_PATTERNS_rosebud_das := --partition $(SIM_ENGINE_FINAL) $(BUILD)/pc_engine/4_place.log \
                             --clocks clk_core clk_cfg --resets rst_core_n rst_cfg_n

scan-patterns: $(SIM_ENGINE_ODB) $(BUILD)/rosebud_das/7_eco.odb
	$(call scan_patterns,pc_engine,$(SIM_ENGINE_FINAL),$(BUILD)/pc_engine/4_place.log,$(SCAN_PATTERNS)/pc_engine.stil)
	$(call scan_patterns,rosebud_das,$(SIM_TOP_FINAL),$(BUILD)/rosebud_das/4_place.log,$(SCAN_PATTERNS)/rosebud_das.stil)

check-scan-patterns: $(SIM_ENGINE_ODB) $(BUILD)/rosebud_das/7_eco.odb
	$(call scan_patterns,pc_engine,$(SIM_ENGINE_FINAL),$(BUILD)/pc_engine/4_place.log,$(SCAN_PATTERNS)/pc_engine.stil,--compare); \
	engine=$$?; $(call scan_patterns,rosebud_das,$(SIM_TOP_FINAL),$(BUILD)/rosebud_das/4_place.log,$(SCAN_PATTERNS)/rosebud_das.stil,--compare) && test $$engine -eq 0

# $(call apply_patterns,LEVEL,NETLISTS,FILE,FOLDER,LOG): the kept file as
# it stands, every vector driven and every expected scan-out value compared
apply_patterns = \
    rm -rf $(4) && mkdir -p $(4) $(SIM_OUT) && \
    $(PYTHON) scripts/scan_bench.py $(1) --netlist $(firstword $(2)) --patterns $(3) -o $(4)/scan_tb.sv && \
    $(call simulate,$(SIM_IHP_MODELS) $(2) $(4)/scan_tb.sv,scan_tb,$(5))

check-patterns-pc_engine: $(SIM_ENGINE_ODB)
	$(call apply_patterns,pc_engine,$(SIM_ENGINE_FINAL),$(SCAN_PATTERNS)/pc_engine.stil,$(SIM_SCRATCH)/patterns_pc_engine,$(SIM_OUT)/patterns_pc_engine.log); \
	$(call sim_verdict,$(SIM_OUT)/patterns_pc_engine.log,PATTERNS)

check-patterns-rosebud_das: $(BUILD)/rosebud_das/7_eco.odb $(SIM_ENGINE_ODB)
	$(call apply_patterns,rosebud_das,$(SIM_TOP_FINAL) $(SIM_ENGINE_FINAL),$(SCAN_PATTERNS)/rosebud_das.stil,$(SIM_SCRATCH)/patterns_rosebud_das,$(SIM_OUT)/patterns_rosebud_das.log); \
	$(call sim_verdict,$(SIM_OUT)/patterns_rosebud_das.log,PATTERNS)

# ---------------------------------------------------------------------------
# Four-state simulation
# ---------------------------------------------------------------------------

# $(call four_state,FILES,LOG): the bench's start0 test from unknown flops
four_state = \
    mkdir -p $(SIM_OUT) && \
    $(call simulate,$(SIM_IHP_MODELS) $(1) tb/rosebud_das_tb.sv scripts/four_state_tb.sv,four_state_tb,$(2),+test=start0)

check-four-state: $(SIM_TOP_SYNTH) $(SIM_ENGINE_SYNTH)
	$(call four_state,$(SIM_RTL),$(SIM_OUT)/four_state_rtl.log); \
	$(call sim_verdict,$(SIM_OUT)/four_state_rtl.log,FOUR_STATE); \
	rtl=$$?; $(call four_state,$(SIM_TOP_SYNTH) $(SIM_ENGINE_SYNTH),$(SIM_OUT)/four_state_synth.log); \
	$(call sim_verdict,$(SIM_OUT)/four_state_synth.log,FOUR_STATE) && test $$rtl -eq 0

# ---------------------------------------------------------------------------
# Kit comparison
# ---------------------------------------------------------------------------

KIT_WRAPPERS     := clock_gate mem_1p_512x32 mem_1p_512x64 mem_2p_256x32 mem_2p_512x32

# $(call kit_files,ROOT,IHP_FILES,SKY_FILES): the files of each kit's
# syntheses against the wrappers of ROOT/ihp and ROOT/sky130
kit_files = \
    $(PYTHON) scripts/kit_files.py --wrappers $(KIT_WRAPPERS) \
        --kit IHP $(1)/ihp "$(2)" --kit sky130 $(1)/sky130 "$(3)"

.PHONY: check-kit-files check-kit-files-bad

check-kit-files:
	@$(call kit_files,rtl,$(ENGINE_RTL) $(TOP_RTL),$(SKY_RTL))

# $(call compare_kits,IHP_TOP,FOLDER,LOG,PLUSARGS,TEST): a test of the top
# bench (the workload unless named) on the IHP netlist with the sky130
# netlist beside it on the same inputs
compare_kits = \
    rm -rf $(2) && mkdir -p $(2) $(SIM_OUT) && \
    $(PYTHON) scripts/kit_netlist.py $(SIM_SKY_SYNTH) --top rosebud_das --name rosebud_das_sky130 \
        --scope compare_kits_tb.sky -o $(2)/rosebud_das_sky130.v --defparams $(2)/quiet.v \
        --bench scripts/compare_kits_tb.sv --untested scan_out && \
    { start=$$(date +%s); \
      $(call simulate,$(SIM_IHP_MODELS) $(SIM_SKY_MODELS) $(1) $(SIM_ENGINE_FINAL) $(2)/rosebud_das_sky130.v \
          $(2)/quiet.v tb/rosebud_das_tb.sv scripts/compare_kits_tb.sv,compare_kits_tb,$(3),+test=$(or $(5),workload) $(4),$(SIM_SKY_DEFINES)); \
      status=$$?; echo "$(3): simulation wall time $$(( $$(date +%s) - start )) s"; (exit $$status); }

# The back-pressure run holds m_axis_tready high in 63% of the cycles, low
# enough that the 8-bin output FIFO fills and truncates a record, so that
# the run compares truncation as well as stalls.
KITS_BACKPRESSURE := +ready_percent=63

# The registers run holds two memory tests of all 23 SRAMs, so the sky130
# netlist runs the same test as the IHP netlist, with the case after them.
check-kits: $(SIM_SKY_SYNTH) $(BUILD)/rosebud_das/7_eco.odb $(SIM_ENGINE_ODB)
	$(call compare_kits,$(SIM_TOP_FINAL),$(SIM_SCRATCH)/kits,$(SIM_OUT)/kits.log); \
	$(call sim_verdict,$(SIM_OUT)/kits.log,KITS); \
	ready=$$?; $(call compare_kits,$(SIM_TOP_FINAL),$(SIM_SCRATCH)/kits_backpressure,$(SIM_OUT)/kits_backpressure.log,$(KITS_BACKPRESSURE)); \
	$(call sim_verdict,$(SIM_OUT)/kits_backpressure.log,KITS); \
	stalled=$$?; $(call compare_kits,$(SIM_TOP_FINAL),$(SIM_SCRATCH)/kits_registers,$(SIM_OUT)/kits_registers.log,,registers); \
	$(call sim_verdict,$(SIM_OUT)/kits_registers.log,KITS) && grep -q '^BENCH PASS' $(SIM_OUT)/kits_registers.log \
	    && test $$ready -eq 0 && test $$stalled -eq 0

# ---------------------------------------------------------------------------
# Deliberate failures
# ---------------------------------------------------------------------------

# The engine with one scan flop left out of its chain, the RTL without the
# reset of the AXI4-Lite response error flag, the IHP top with two bits of
# m_axis_tdata exchanged in both kit runs, and a kit bench that leaves
# s_axil_rvalid uncompared. Each check must reject its input.
SIM_BAD          := $(SIM_SCRATCH)/bad

# $(call kits_rejects,LOG,WHAT): the bench fails the changed netlist too, so
# a kit run must also show the comparison's own report of m_axis_tdata
kits_rejects = \
    $(call sim_rejects,$(1),KITS,$(2)) && \
    if grep -q '^KITS cycle [0-9]*: m_axis_tdata is ' $(1); then true; \
    else echo "check-sim-bad: $(2) was not found by the comparison"; false; fi

check-sim-bad: $(SIM_ENGINE_ODB) $(BUILD)/rosebud_das/7_eco.odb $(SIM_SKY_SYNTH)
	rm -rf $(SIM_BAD) && mkdir -p $(SIM_BAD) $(SIM_OUT)
	$(PYTHON) scripts/spoil_netlist.py $(SIM_ENGINE_FINAL) -o $(SIM_BAD)/pc_engine.v skip-flop 1000
	sed '/if (!rst_n) begin/,/end else/{/^ *response_error *<= *1.b0;/d}' rtl/das_axil_slave.v > $(SIM_BAD)/das_axil_slave.v
	! cmp -s rtl/das_axil_slave.v $(SIM_BAD)/das_axil_slave.v
	$(PYTHON) scripts/spoil_netlist.py $(SIM_TOP_FINAL) -o $(SIM_BAD)/rosebud_das.v swap-nets 'm_axis_tdata[0]' 'm_axis_tdata[1]'
	sed '/compare("s_axil_rvalid"/d' scripts/compare_kits_tb.sv > $(SIM_BAD)/compare_kits_tb.sv
	! cmp -s scripts/compare_kits_tb.sv $(SIM_BAD)/compare_kits_tb.sv
	! $(PYTHON) scripts/kit_netlist.py $(SIM_SKY_SYNTH) --top rosebud_das --name rosebud_das_sky130 \
	    --scope compare_kits_tb.sky -o $(SIM_BAD)/ports.v --defparams $(SIM_BAD)/ports_quiet.v \
	    --bench $(SIM_BAD)/compare_kits_tb.sv --untested scan_out > $(SIM_BAD)/ports.log 2>&1
	grep 'output s_axil_rvalid of 1 bits is compared at no width' $(SIM_BAD)/ports.log
	@echo "check-sim-bad: the kit bench without s_axil_rvalid rejected, as it must be"
	$(call scan_shift,pc_engine,$(SIM_BAD)/pc_engine.v,$(SIM_BAD)/scan,$(SIM_OUT)/bad_scan.log,$(SCAN_ENGINE)); \
	$(call sim_rejects,$(SIM_OUT)/bad_scan.log,SCAN,the engine with a broken chain); \
	scan=$$?; $(call four_state,$(filter-out rtl/das_axil_slave.v,$(SIM_RTL)) $(SIM_BAD)/das_axil_slave.v,$(SIM_OUT)/bad_four_state.log); \
	$(call sim_rejects,$(SIM_OUT)/bad_four_state.log,FOUR_STATE,the RTL with a reset removed); \
	four_state=$$?; $(call compare_kits,$(SIM_BAD)/rosebud_das.v,$(SIM_BAD)/kits,$(SIM_OUT)/bad_kits.log); \
	$(call kits_rejects,$(SIM_OUT)/bad_kits.log,the changed IHP netlist); \
	kits=$$?; $(call compare_kits,$(SIM_BAD)/rosebud_das.v,$(SIM_BAD)/kits_backpressure,$(SIM_OUT)/bad_kits_backpressure.log,$(KITS_BACKPRESSURE)); \
	$(call kits_rejects,$(SIM_OUT)/bad_kits_backpressure.log,the changed IHP netlist under back-pressure) \
	    && test $$scan -eq 0 && test $$four_state -eq 0 && test $$kits -eq 0

# Two copies of rtl/, one with das_cordic.v also under sky130 and one whose
# sky130 folder lacks a memory wrapper. The file check must reject each for
# its own fault. The lists are made by rtl_files.py as the synthesis rules
# call it, with the copy in place of rtl/.
KIT_FILES_BAD    := $(SIM_SCRATCH)/kit_files_bad

check-kit-files-bad:
	@rm -rf $(KIT_FILES_BAD) && mkdir -p $(KIT_FILES_BAD)
	@cp -r rtl $(KIT_FILES_BAD)/copied && cp rtl/das_cordic.v $(KIT_FILES_BAD)/copied/sky130/
	@cp -r rtl $(KIT_FILES_BAD)/missing && rm $(KIT_FILES_BAD)/missing/sky130/mem_1p_512x64.v
	@failed=0; \
	for fault in 'copied:das_cordic differs by kit and is not a memory or clock-gate wrapper' \
	             'missing:mem_1p_512x64 is read by IHP but not by sky130'; do \
	    root=$(KIT_FILES_BAD)/$${fault%%:*}; \
	    ihp="$$($(PYTHON) scripts/rtl_files.py pc_engine $$root/ihp $$root $$root/gen) \
	         $$($(PYTHON) scripts/rtl_files.py rosebud_das $$root/ihp $$root $$root/gen --blackbox pc_engine)"; \
	    sky="$$($(PYTHON) scripts/rtl_files.py rosebud_das $$root/sky130 $$root $$root/gen)"; \
	    $(call kit_files,$$root,$$ihp,$$sky) > $$root.log; \
	    status=$$?; grep -E '^(ERROR|KIT_FILES) ' $$root.log; \
	    if [ $$status -ne 0 ] && grep -q '^KIT_FILES FAIL' $$root.log && grep -qF "ERROR $${fault#*:}" $$root.log; then \
	        echo "check-kit-files-bad: $$root rejected, as it must be"; \
	    else \
	        echo "check-kit-files-bad: $$root was not rejected for its fault"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0

# Each case must be refused: the generator given the engine with one scan
# flop left out of its chain, and given a stitch log with chain 0 a flop
# short; the pattern bench given that engine, and given the top's patterns
# with one expected bit inverted; the comparison given the engine's kept
# patterns with one expected bit inverted.
SCAN_BAD         := $(SIM_SCRATCH)/scan_bad
SCAN_FLIP        := sed '/^Pattern flush/,/^}/{/\/\/ cycle 1000$$/{n;s/so = L/so = H/}}'

# $(call scan_rejects,LOG,REASON,WHAT): the step must stop for REASON
scan_rejects = \
    status=$$?; grep -hE 'scan_patterns.py|PATTERNS ' $(1) | head -4; \
    if [ $$status -ne 0 ] && grep -q '$(2)' $(1); then echo "check-scan-bad: $(3) rejected, as it must be"; \
    else echo "check-scan-bad: $(3) was not rejected"; false; fi

check-scan-bad: $(SIM_ENGINE_ODB) $(BUILD)/rosebud_das/7_eco.odb
	rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD) $(SIM_OUT)
	$(PYTHON) scripts/spoil_netlist.py $(SIM_ENGINE_FINAL) -o $(SCAN_BAD)/pc_engine.v skip-flop 1000
	awk '/^scan chains:/ { $$3 = $$3 - 1 } { print }' $(BUILD)/pc_engine/4_place.log > $(SCAN_BAD)/4_place.log
	grep '^scan chains:' $(SCAN_BAD)/4_place.log
	$(SCAN_FLIP) $(SCAN_PATTERNS)/rosebud_das.stil > $(SCAN_BAD)/rosebud_das.stil
	$(SCAN_FLIP) $(SCAN_PATTERNS)/pc_engine.stil > $(SCAN_BAD)/pc_engine.stil
	! cmp -s $(SCAN_PATTERNS)/rosebud_das.stil $(SCAN_BAD)/rosebud_das.stil
	! cmp -s $(SCAN_PATTERNS)/pc_engine.stil $(SCAN_BAD)/pc_engine.stil
	$(call scan_patterns,pc_engine,$(SCAN_BAD)/pc_engine.v,$(BUILD)/pc_engine/4_place.log,$(SCAN_BAD)/flop.stil) \
	    > $(SIM_OUT)/bad_generate_flop.log 2>&1; \
	$(call scan_rejects,$(SIM_OUT)/bad_generate_flop.log,exactly one scan input was expected,the engine with a broken chain); \
	flop=$$?; $(call scan_patterns,pc_engine,$(SIM_ENGINE_FINAL),$(SCAN_BAD)/4_place.log,$(SCAN_BAD)/log.stil) \
	    > $(SIM_OUT)/bad_generate_log.log 2>&1; \
	$(call scan_rejects,$(SIM_OUT)/bad_generate_log.log,traced chains hold,a stitch log with chain 0 a flop short); \
	log=$$?; $(call apply_patterns,pc_engine,$(SCAN_BAD)/pc_engine.v,$(SCAN_PATTERNS)/pc_engine.stil,$(SCAN_BAD)/engine,$(SIM_OUT)/bad_patterns_engine.log); \
	$(call scan_rejects,$(SIM_OUT)/bad_patterns_engine.log,PATTERNS FAIL,the engine with a broken chain under its patterns); \
	engine=$$?; $(call apply_patterns,rosebud_das,$(SIM_TOP_FINAL) $(SIM_ENGINE_FINAL),$(SCAN_BAD)/rosebud_das.stil,$(SCAN_BAD)/top,$(SIM_OUT)/bad_patterns_top.log); \
	$(call scan_rejects,$(SIM_OUT)/bad_patterns_top.log,PATTERNS FAIL,the top's patterns with one bit inverted); \
	top=$$?; $(call scan_patterns,pc_engine,$(SIM_ENGINE_FINAL),$(BUILD)/pc_engine/4_place.log,$(SCAN_BAD)/pc_engine.stil,--compare) > $(SIM_OUT)/bad_compare.log 2>&1; \
	$(call scan_rejects,$(SIM_OUT)/bad_compare.log,differs,the engine's kept patterns with one bit inverted) \
	    && test $$flop -eq 0 && test $$log -eq 0 && test $$engine -eq 0 && test $$top -eq 0

# ---------------------------------------------------------------------------
# Missed window of short_disable
# ---------------------------------------------------------------------------

.PHONY: check-short-disable-bad

SHORT_DISABLE_BAD := $(SIM_SCRATCH)/short_disable_bad

# Every local register write answered one clk_cfg cycle late. ENABLE
# written to 0 and back to 1 is then low at the engines for 8 cycles, one
# more than engine 1's pass allows while it is in the FFT's fourth stage,
# so short_disable must end in BENCH FAIL for the missed window.
SHORT_DISABLE_SPOIL := s/wire finish_local  = in_accept & ~to_core;/wire finish_local  = in_access \& ~to_core;/

check-short-disable-bad:
	rm -rf $(SHORT_DISABLE_BAD) && mkdir -p $(SHORT_DISABLE_BAD)
	cp -r rtl $(SHORT_DISABLE_BAD)/rtl
	sed -i '$(SHORT_DISABLE_SPOIL)' $(SHORT_DISABLE_BAD)/rtl/das_axil_slave.v
	! cmp -s rtl/das_axil_slave.v $(SHORT_DISABLE_BAD)/rtl/das_axil_slave.v
	$(PYTHON) scripts/rtl_files.py rosebud_das $(SHORT_DISABLE_BAD)/rtl/ihp $(SHORT_DISABLE_BAD)/rtl \
	    $(SHORT_DISABLE_BAD)/rtl/gen > $(SHORT_DISABLE_BAD)/rtl_files
	$(call simulate,$(SIM_IHP_MODELS) $$(cat $(SHORT_DISABLE_BAD)/rtl_files) tb/rosebud_das_tb.sv,rosebud_das_tb,$(SHORT_DISABLE_BAD)/short_disable.log,+test=short_disable); \
	status=$$?; grep -hE '^(ERROR|BENCH) ' $(SHORT_DISABLE_BAD)/short_disable.log | head -20; \
	if [ $$status -eq 0 ] && grep -q '^BENCH FAIL ' $(SHORT_DISABLE_BAD)/short_disable.log \
	    && grep -q '^ERROR cycle [0-9]*: short_disable missed its window: ENABLE low at the engines' $(SHORT_DISABLE_BAD)/short_disable.log; then \
	    echo "check-short-disable-bad: short_disable failed for the missed window, as it must"; \
	else \
	    echo "check-short-disable-bad: short_disable did not fail for the missed window"; false; \
	fi

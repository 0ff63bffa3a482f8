# ---------------------------------------------------------------------------
# port_checks.mk
# Ports against earlier releases, revision ties, engine workload
# ---------------------------------------------------------------------------

.PHONY: check-ports-1.2 check-ports-1.2-bad check-ports-1.3 check-ports-1.3-bad \
        check-ports-1.4 check-ports-1.4-bad check-ports-1.5 check-ports-1.5-bad check-revision-ties check-revision-ties-bad \
        check-engine-workload check-engine-workload-bad

BUILD             ?= build
PYTHON            ?= python3
PORT_OUT          := $(BUILD)/ports

# ---------------------------------------------------------------------------
# Earlier releases at the top's ports
# ---------------------------------------------------------------------------

# A release's RTL is its commit's rtl/, with the engine ECO's patch where
# the release had one, as its equivalence runs proved it equal to its
# netlists. It is taken from git on every run, and a clone without the
# commit fails the check. Each release's modules carry a prefix of their
# own, and the comparison bench picks the release by a define.
PORT_RELEASES     := 1.2 1.3 1.4 1.5

PORT_COMMIT_1.2   := f16a79d
PORT_PATCH_1.2    := eco/pc_engine.patch
PORT_PREFIX_1.2   := r12_
PORT_DEFINE_1.2   :=

PORT_COMMIT_1.3   := 4aa7c48
PORT_PATCH_1.3    :=
PORT_PREFIX_1.3   := r13_
PORT_DEFINE_1.3   := PORTS_RELEASE_1_3

PORT_COMMIT_1.4   := 98ec069
PORT_PATCH_1.4    :=
PORT_PREFIX_1.4   := r14_
PORT_DEFINE_1.4   := PORTS_RELEASE_1_4

PORT_COMMIT_1.5   := 480db97
PORT_PATCH_1.5    :=
PORT_PREFIX_1.5   := r15_
PORT_DEFINE_1.5   := PORTS_RELEASE_1_5

# PORT_NETLIST=synth runs both levels' synthesized netlists in place of the
# routed ones, for an RTL change that has no layout yet, and PORT_NETLIST=rtl
# the present RTL, for a change that has no netlist yet.
PORT_NETLIST      ?= routed
PORT_FILES_routed := $(SIM_TOP_FINAL) $(SIM_ENGINE_FINAL)
PORT_FILES_synth  := $(SIM_TOP_SYNTH) $(SIM_ENGINE_SYNTH)
PORT_FILES_rtl     = $(SIM_RTL)
PORT_NEEDS_routed := $(BUILD)/rosebud_das/7_eco.odb $(SIM_ENGINE_ODB)
PORT_NEEDS_synth  := $(SIM_TOP_SYNTH) $(SIM_ENGINE_SYNTH)
PORT_NEEDS_rtl    :=
PORT_FILES        := $(PORT_FILES_$(PORT_NETLIST))
PORT_NEEDS        := $(PORT_NEEDS_$(PORT_NETLIST))

ifeq ($(PORT_FILES),)
$(error PORT_NETLIST is '$(PORT_NETLIST)', not routed, synth or rtl)
endif

# $(call release_rtl,FOLDER,RELEASE,COMMIT): FOLDER/rtl from git, patched
# where the release has a patch, and the list of the top's files in
# FOLDER/rtl_files
release_rtl = \
    rm -rf $(1) && mkdir -p $(1) && \
    if ! git cat-file -e '$(3)^{commit}' 2>/dev/null; then \
        echo "PORTS FAIL: commit $(3) of release $(2) is not in this clone (shallow or without history)"; exit 1; fi && \
    git archive $(3) rtl | tar -x -C $(1) && \
    $(if $(PORT_PATCH_$(2)), \
    git show $(3):$(PORT_PATCH_$(2)) > $(1)/pc_engine.patch && \
    patch -p1 --forward --batch --no-backup-if-mismatch -d "$$(realpath $(1))" -i "$$(realpath $(1)/pc_engine.patch)" &&) \
    $(PYTHON) scripts/rtl_files.py rosebud_das $(1)/rtl/ihp $(1)/rtl $(1)/rtl/gen > $(1)/rtl_files

# $(call prefix_rtl,FILES,OUTPUT,BENCH,RELEASE)
prefix_rtl = \
    $(PYTHON) scripts/prefix_modules.py $(1) --prefix $(PORT_PREFIX_$(4)) --top rosebud_das -o $(2) \
        --bench $(3) --untested scan_out

# $(call compare_release,NETLISTS,REFERENCE,LOG,RELEASE,PLUSARGS): the top
# bench's workload on the netlists with the release beside them
compare_release = \
    mkdir -p $(dir $(3)) && \
    { start=$$(date +%s); \
      $(call simulate,$(SIM_IHP_MODELS) $(1) $(2) tb/rosebud_das_tb.sv scripts/ports_tb.sv,ports_tb,$(3),+test=workload $(5),$(PORT_DEFINE_$(4))); \
      status=$$?; echo "$(3): simulation wall time $$(( $$(date +%s) - start )) s"; (exit $$status); }

PORT_RUN          = $(PORT_OUT)/$(PORT_NETLIST)_$*
PORT_REFERENCE    = $(PORT_RUN)/release_$*

# Both runs go ahead whatever the first gave. The back-pressure run is the
# kit comparison's, KITS_BACKPRESSURE.
$(addprefix check-ports-,$(PORT_RELEASES)): check-ports-%: $(PORT_NEEDS)
	$(call release_rtl,$(PORT_REFERENCE),$*,$(PORT_COMMIT_$*))
	$(call prefix_rtl,$$(cat $(PORT_REFERENCE)/rtl_files),$(PORT_REFERENCE)/$(PORT_PREFIX_$*)rosebud_das.v,scripts/ports_tb.sv,$*)
	$(call compare_release,$(PORT_FILES),$(PORT_REFERENCE)/$(PORT_PREFIX_$*)rosebud_das.v,$(PORT_RUN)/workload.log,$*); \
	$(call sim_verdict,$(PORT_RUN)/workload.log,PORTS); \
	ready=$$?; $(call compare_release,$(PORT_FILES),$(PORT_REFERENCE)/$(PORT_PREFIX_$*)rosebud_das.v,$(PORT_RUN)/backpressure.log,$*,$(KITS_BACKPRESSURE)); \
	$(call sim_verdict,$(PORT_RUN)/backpressure.log,PORTS) && test $$ready -eq 0

# ---------------------------------------------------------------------------
# Earlier releases spoiled
# ---------------------------------------------------------------------------

# A commit that the clone lacks, as in a shallow clone, which must fail
# the reference's step. The comparison bench without its s_axil_rvalid
# line, which the renaming step must refuse. The release's top with
# m_axis_tdata one register late, which the workload run must fail at
# m_axis_tdata.
PORT_BAD          = $(PORT_RUN)/bad
PORT_ABSENT       := 0123456789abcdef0123456789abcdef01234567
PORT_LATE         := /^    das_output u_output (/i\    wire [31:0] m_axis_tdata_early;\n    reg  [31:0] m_axis_tdata_late;\n\n    always @(posedge clk_core) m_axis_tdata_late <= m_axis_tdata_early;\n\n    assign m_axis_tdata = m_axis_tdata_late;\n
PORT_EARLY        := s/^\( *\.m_axis_tdata *\)(m_axis_tdata)/\1(m_axis_tdata_early)/

$(addsuffix -bad,$(addprefix check-ports-,$(PORT_RELEASES))): check-ports-%-bad: $(PORT_NEEDS)
	rm -rf $(PORT_BAD) && mkdir -p $(PORT_BAD)
	! ( $(call release_rtl,$(PORT_BAD)/absent,$*,$(PORT_ABSENT)) ) > $(PORT_BAD)/absent.log 2>&1
	grep 'PORTS FAIL: commit $(PORT_ABSENT) of release $* is not in this clone' $(PORT_BAD)/absent.log
	@echo "check-ports-$*-bad: a clone without the release's commit refused, as it must be"
	$(call release_rtl,$(PORT_BAD)/release_$*,$*,$(PORT_COMMIT_$*))
	sed -e '$(PORT_LATE)' -e '$(PORT_EARLY)' $(PORT_BAD)/release_$*/rtl/rosebud_das.v > $(PORT_BAD)/rosebud_das.v
	test $$(grep -c 'm_axis_tdata_early' $(PORT_BAD)/rosebud_das.v) -eq 3
	sed '/compare("s_axil_rvalid"/d' scripts/ports_tb.sv > $(PORT_BAD)/ports_tb.sv
	! cmp -s scripts/ports_tb.sv $(PORT_BAD)/ports_tb.sv
	! $(call prefix_rtl,$$(cat $(PORT_BAD)/release_$*/rtl_files),$(PORT_BAD)/unchecked.v,$(PORT_BAD)/ports_tb.sv,$*) \
	    > $(PORT_BAD)/bench.log 2>&1
	grep 'output s_axil_rvalid of 1 bits is compared at no width' $(PORT_BAD)/bench.log
	@echo "check-ports-$*-bad: the comparison bench without s_axil_rvalid refused, as it must be"
	$(call prefix_rtl,$$(grep -o '[^ ]*' $(PORT_BAD)/release_$*/rtl_files | grep -v '/rtl/rosebud_das\.v$$') \
	    $(PORT_BAD)/rosebud_das.v,$(PORT_BAD)/$(PORT_PREFIX_$*)rosebud_das.v,scripts/ports_tb.sv,$*)
	$(call compare_release,$(PORT_FILES),$(PORT_BAD)/$(PORT_PREFIX_$*)rosebud_das.v,$(PORT_BAD)/late.log,$*); \
	status=$$?; grep -h '^PORTS cycle' $(PORT_BAD)/late.log | head -4; grep -h '^PORTS FAIL' $(PORT_BAD)/late.log; \
	if [ $$status -ne 0 ] && grep -q '^PORTS FAIL ' $(PORT_BAD)/late.log \
	    && grep -q '^PORTS cycle [0-9]*: m_axis_tdata is ' $(PORT_BAD)/late.log; then \
	    echo "check-ports-$*-bad: release $* with m_axis_tdata a cycle late refused at m_axis_tdata, as it must be"; \
	else \
	    echo "check-ports-$*-bad: release $* with m_axis_tdata a cycle late was not refused at m_axis_tdata"; false; \
	fi

# ---------------------------------------------------------------------------
# Revision ties
# ---------------------------------------------------------------------------

# Each bit of REVISION must reach a gate of the kept revision module from a
# tie cell in both kits' synthesized netlists, where a metal-only change
# can rewire it.
REVISION_VALUE    := 0x0106
REVISION_OUT      := $(BUILD)/revision_ties

# $(call revision_ties,NETLIST,TIE_HIGH,TIE_LOW,LOG)
revision_ties = \
    $(PYTHON) scripts/revision_ties.py $(1) --value $(REVISION_VALUE) --tie-high $(2) --tie-low $(3) > $(4) 2>&1; \
    status=$$?; grep -E 'REVISION_TIES (PASS|FAIL)' $(4); test $$status -eq 0

check-revision-ties: $(SIM_TOP_SYNTH) $(SIM_SKY_SYNTH)
	@mkdir -p $(REVISION_OUT)
	@$(call revision_ties,$(SIM_TOP_SYNTH),$(IHP_TIE_HIGH),$(IHP_TIE_LOW),$(REVISION_OUT)/ihp.log); \
	ihp=$$?; $(call revision_ties,$(SIM_SKY_SYNTH),$(SKY_TIE_HIGH),$(SKY_TIE_LOW),$(REVISION_OUT)/sky130.log) \
	    && test $$ihp -eq 0

# The IHP netlist with bit 3 of the value a constant in place of its tie,
# with the nets of bits 0 and 1 exchanged, and with the gate of bit 5
# moved to bit 4. Each must be refused for its own fault.
REVISION_BAD      := $(REVISION_OUT)/bad
REVISION_SPOILS   := 'constant:s/(\.value\(\{( [^ ,]+,){12}) [^ ,]+,/\1 1'"'"'b0,/:value[3] is 1'"'"'b0, which no tie cell drives' \
                     'exchanged:s/(\.value\(\{( [^ ,]+,){14}) ([^ ,]+), ([^ ,]+) \}\)/\1 \4, \3 })/:the ties give 0x0105, expected 0x0106' \
                     'moved:s/\.B\(value\[5\]\)/.B(value[4])/:reads value[4] at 2 gates, expected 1'

check-revision-ties-bad: $(SIM_TOP_SYNTH)
	@rm -rf $(REVISION_BAD) && mkdir -p $(REVISION_BAD)
	@failed=0; \
	for spoil in $(REVISION_SPOILS); do \
	    name=$${spoil%%:*}; rest=$${spoil#*:}; edit=$${rest%%:*}; message=$${rest#*:}; \
	    sed -E "$$edit" $(SIM_TOP_SYNTH) > $(REVISION_BAD)/$$name.v; \
	    if cmp -s $(SIM_TOP_SYNTH) $(REVISION_BAD)/$$name.v; then \
	        echo "check-revision-ties-bad: $$name.v is the netlist unchanged"; failed=1; continue; \
	    fi; \
	    $(PYTHON) scripts/revision_ties.py $(REVISION_BAD)/$$name.v --value $(REVISION_VALUE) \
	        --tie-high $(IHP_TIE_HIGH) --tie-low $(IHP_TIE_LOW) > $(REVISION_BAD)/$$name.log 2>&1; \
	    status=$$?; grep 'REVISION_TIES FAIL' $(REVISION_BAD)/$$name.log; \
	    if [ $$status -ne 0 ] && grep -qF "$$message" $(REVISION_BAD)/$$name.log; then \
	        echo "check-revision-ties-bad: $$name.v refused, as it must be"; \
	    else \
	        echo "check-revision-ties-bad: $$name.v was not refused for '$$message'"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Engine bench's workload against the top's engine 0
# ---------------------------------------------------------------------------

# The engine bench's workload run copies engine 0's ports in the top
# bench's workload run. Both run on the RTL of their design files, and
# engine_workload_tb.sv records the ports at every rising edge of clk_core.
ENGINE_WORKLOAD   := $(BUILD)/engine_workload

# $(call design_files,DESIGN): the files of a design's JSON, each pattern
# matching at least one
design_files = \
    $(PYTHON) -c 'import glob, json, sys; \
        patterns = json.load(open(sys.argv[1]))["files"]; \
        found = [sorted(glob.glob(pattern)) for pattern in patterns]; \
        empty = [pattern for pattern, files in zip(patterns, found) if not files]; \
        sys.exit(sys.argv[1] + " matches no file with " + " ".join(empty)) if empty else None; \
        print(" ".join(file for files in found for file in files))' $(1)

# $(call record_engine,DESIGN,BENCH,RECORDING,LOG,DEFINES): the workload
# run with the recorder, which must end in BENCH PASS
record_engine = \
    files="$$($(call design_files,$(1)))" && \
    $(call simulate,$(SIM_IHP_MODELS) $$files $(2) scripts/engine_workload_tb.sv,engine_workload_tb,$(4),+test=workload +record=$(3),$(5)); \
    status=$$?; grep -hE '^(ERROR|BENCH) ' $(4) | head -10; \
    test $$status -eq 0 && grep -q '^BENCH PASS' $(4) \
    || { echo "ENGINE_WORKLOAD FAIL: the run of $(4) did not end in BENCH PASS"; exit 1; }

# $(call engine_recordings,FOLDER): FOLDER/top.rec and FOLDER/engine.rec
engine_recordings = \
    rm -rf $(1) && mkdir -p $(1) && \
    $(call record_engine,design.json,tb/rosebud_das_tb.sv,$(1)/top.rec,$(1)/top.log) && \
    $(call record_engine,designs/pc_engine.json,tb/pc_engine_tb.sv,$(1)/engine.rec,$(1)/engine.log,ENGINE_BENCH)

check-engine-workload:
	@$(call engine_recordings,$(ENGINE_WORKLOAD))
	$(PYTHON) scripts/engine_workload.py $(ENGINE_WORKLOAD)/top.rec $(ENGINE_WORKLOAD)/engine.rec

# ---------------------------------------------------------------------------
# Engine workload spoiled
# ---------------------------------------------------------------------------

# The engine bench's recording with the tenth replica write one edge late,
# with one sample of block 1 changed, and cut short at edge 30,000. Each
# must be refused with the message that names its port and edge or its
# fault.
ENGINE_BAD        := $(BUILD)/engine_workload_bad
ENGINE_FAULTS     := 'moved:move rep_we 237:edge 237: rep_we is 1' \
                     'changed:change in_data 9511:edge 9511: in_data is ' \
                     'cut:cut 30000:has no end line'

check-engine-workload-bad:
	@$(call engine_recordings,$(ENGINE_BAD))
	@failed=0; \
	for fault in $(ENGINE_FAULTS); do \
	    name=$${fault%%:*}; rest=$${fault#*:}; spoil=$${rest%%:*}; message=$${rest#*:}; \
	    $(PYTHON) scripts/spoil_recording.py $(ENGINE_BAD)/engine.rec -o $(ENGINE_BAD)/$$name.rec $$spoil || { failed=1; continue; }; \
	    $(PYTHON) scripts/engine_workload.py $(ENGINE_BAD)/top.rec $(ENGINE_BAD)/$$name.rec > $(ENGINE_BAD)/$$name.log 2>&1; \
	    status=$$?; grep -E '^ENGINE_WORKLOAD (edge|FAIL)' $(ENGINE_BAD)/$$name.log | head -3; \
	    if [ $$status -ne 0 ] && grep -q '^ENGINE_WORKLOAD FAIL' $(ENGINE_BAD)/$$name.log \
	        && grep -qF "$$message" $(ENGINE_BAD)/$$name.log; then \
	        echo "check-engine-workload-bad: $$name.rec refused for '$$message', as it must be"; \
	    else \
	        echo "check-engine-workload-bad: $$name.rec was not refused for '$$message'"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0

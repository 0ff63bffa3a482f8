# ---------------------------------------------------------------------------
# mutant_proofs.mk
# Proofs that surviving mutants change no output
# ---------------------------------------------------------------------------

.PHONY: prove-mutants prove-mutants-bad prove-mutant-top-92 prove-mutant-engine-99 \
        prove-mutant-top-92-bad prove-mutant-engine-99-bad

BUILD            ?= build
PYTHON           ?= python3
YOSYS            ?= yosys
SBY              ?= sby
PROOF_OUT        := $(BUILD)/mutant_proofs

# ---------------------------------------------------------------------------
# Miter and model check
# ---------------------------------------------------------------------------

# $(call mutant_cone,NAME,MUTANT,MITER,HARNESS,VERDICT,PARAMETERS,ENGINE,MODELS)
# The design and the mutated copy of rtl/, its modules renamed mutant_,
# stand side by side in MITER of scripts/mutant_miters.sv. Kit cells and
# macros are black boxes, and the design's own assertions are dropped, as
# in the sign-off's mutants: the wrappers' concurrent ones from both copies
# of rtl/, since the reader does not take them, the rest after reading. Every register starts at 0, which is the reset
# value of each register that the compare points read, and the reset stays
# a free input. ENGINE must prove every assertion of the miter (VERDICT
# PASS) or refute one (VERDICT FAIL, for a bad input). VERDICT NOPROOF asks
# k-induction to fail on an assertion for a bad input whose difference lies
# too deep for a search. A miter left with
# no assertion is refused, since it would pass whatever the mutant does.
# MODELS, if given, replace black boxes of the same names.
# The reader runs inside the folder on copies there, so that the names it
# makes from source paths, and with them the model checker's run, are the
# same in every checkout: with build/ a link the proof of top 92 took 85 s,
# in a clean clone over 1,800 s (run 19y).
mutant_cone = \
    folder=$(PROOF_OUT)/$(1) && rm -rf $$folder && mkdir -p $$folder && \
    $(PYTHON) scripts/mutant_rtl.py $(2) -o $$folder/rtl > $$folder/mutant.log && \
    $(PYTHON) scripts/mutant_rtl.py none -o $$folder/gold >> $$folder/mutant.log && \
    $(PYTHON) scripts/prefix_modules.py --prefix mutant_ --top $(4) -o $$folder/mutant.v \
        $$($(PYTHON) scripts/rtl_files.py pc_engine $$folder/rtl/ihp $$folder/rtl $$folder/rtl/gen) \
        $(call proof_harnesses,$(1)) >> $$folder/mutant.log && \
    cp $(call proof_harnesses,$(1)) $(call proof_miters,$(1)) $(8) $$folder/ && \
    { $(foreach lib,$(ENGINE_LIBS),echo 'read_liberty -lib $(lib)';) \
      echo "read_slang --top $(3) $(6) $$(cd $$folder && $(PYTHON) $(CURDIR)/scripts/rtl_files.py pc_engine gold/ihp gold gold/gen) $(notdir $(call proof_harnesses,$(1))) mutant.v $(notdir $(call proof_miters,$(1)))"; \
      $(if $(8),echo 'read_verilog -overwrite $(notdir $(8))'; echo 'hierarchy -top $(3)'; echo 'flatten';) \
      echo 'select -set design_checks t:$$check a:src=*mutant_miters* %d'; \
      echo 'chformal -remove @design_checks'; \
      echo 'proc'; \
      echo 'opt_clean'; \
      echo 'setundef -zero -init'; \
      echo 'stat'; \
      echo "write_rtlil miter.il"; } > $$folder/miter.ys && \
    ( cd $$folder && $(YOSYS) -q -l miter.log miter.ys > /dev/null ) \
        || { tail -5 $$folder/miter.log; exit 1; } && \
    checks=$$(awk '$$2 == "$$check" { print $$1 }' $$folder/miter.log | tail -1) && \
    { test "$${checks:-0}" -gt 0 || { echo "$(1): the miter holds no assertion"; exit 1; }; } && \
    printf '[options]\nmode prove\n$(PROOF_$(firstword $(7)))\n\n[engines]\n$(7)\n\n[script]\nread_rtlil miter.il\nprep -top $(3)\n\n[files]\n%s\n' \
        $$folder/miter.il > $$folder/proof.sby && \
    start=$$(date +%s) && \
    { timeout $(PROOF_TIMEOUT) $(SBY) -f -d $$folder/proof $$folder/proof.sby > $$folder/proof.log 2>&1; status=$$?; } ; \
    grep -E 'summary: (engine_0|  failed assertion)|DONE' $$folder/proof.log | sed 's/^SBY [0-9:]* //'; \
    echo "$(1): $(5) expected, $$checks assertions, sby exit $$status after $$(( $$(date +%s) - start )) s"; \
    case $(5) in \
        PASS) test $$status -eq 0 && grep -q 'DONE (PASS, rc=0)' $$folder/proof.log ;; \
        FAIL) test $$status -eq 2 && grep -q 'DONE (FAIL, rc=2)' $$folder/proof.log \
                  && grep -q 'failed assertion $(3)\.' $$folder/proof.log ;; \
        NOPROOF) test $$status -eq 4 && grep -q 'DONE (UNKNOWN, rc=4)' $$folder/proof.log \
                  && grep -q 'returned FAIL for induction' $$folder/proof.log \
                  && grep -q 'failed assertion $(3)\.' $$folder/proof.log ;; \
        *)    false ;; \
    esac

PROOF_TIMEOUT    := 1800

# Each proof reads the harness and miter files that it needs. The first
# proofs keep theirs alone, since abc pdr's time on top 92 follows the cell
# names that every module read steers (171 s alone, 915 s beside the later
# miters).
PROOF_FIRST      := top-92 top-92-bad engine-99 engine-99-bad
proof_harnesses  = scripts/proof_harness.v $(if $(filter $(1),$(PROOF_FIRST)),,scripts/proof_rules.v)
proof_miters     = scripts/mutant_miters.sv $(if $(filter $(1),$(PROOF_FIRST)),,scripts/mutant_miters_rules.sv)

# k-induction needs the compare points to hold every register that the
# mutated logic reaches, and then three steps suffice. abc pdr finds its own
# invariant but can take long.
PROOF_smtbmc     := depth 3
PROOF_abc        :=

# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------

prove-mutants: prove-mutant-top-92 prove-mutant-engine-99

# The engine as the top drives it: enable low for two cycles at least
prove-mutant-top-92:
	@$(call mutant_cone,top-92,top-92,miter_top_92,engine_fed_by_top,PASS,,abc pdr)

# The engine under any inputs
prove-mutant-engine-99:
	@$(call mutant_cone,engine-99,engine-99,miter_engine_99,pc_engine,PASS,,smtbmc yices)

# ---------------------------------------------------------------------------
# Deliberate failure
# ---------------------------------------------------------------------------

# Mutant 92 with enable free to fall for a single cycle, which the engine's
# own interface allows. An inverse pass that starts in that cycle then runs
# on as a live pass in the mutant, so the proof must find the difference.
prove-mutants-bad: prove-mutant-top-92-bad prove-mutant-engine-99-bad

prove-mutant-top-92-bad:
	@$(call mutant_cone,top-92-bad,top-92,miter_top_92,engine_fed_by_top,FAIL,-G SHORTEST_LOW=1,abc pdr)

# enable_reg reset to 1 in place of 0: a replica write taken at the edge
# before a reset no longer reaches the RAM, which a later read shows.
prove-mutant-engine-99-bad:
	@$(call mutant_cone,engine-99-bad,engine-99-bad,miter_engine_99,pc_engine,FAIL,,smtbmc yices)

# ---------------------------------------------------------------------------
# Extra reads of the replica and product RAMs
# ---------------------------------------------------------------------------

.PHONY: prove-mutant-engine-90 prove-mutant-engine-100 prove-mutant-engine-90-bad prove-mutant-engine-100-bad

prove-mutants: prove-mutant-engine-90 prove-mutant-engine-100
prove-mutants-bad: prove-mutant-engine-90-bad prove-mutant-engine-100-bad

# The engine under the memory test rule
prove-mutant-engine-90:
	@$(call mutant_cone,engine-90,engine-90,miter_engine_reads,engine_memory_rule,PASS,,smtbmc yices,scripts/proof_clock_gate.v)

prove-mutant-engine-100:
	@$(call mutant_cone,engine-100,engine-100,miter_engine_reads,engine_memory_rule,PASS,,smtbmc yices,scripts/proof_clock_gate.v)

# Mutant 90 with a replica read let in beside a write, which the interface
# forbids: the read-back then returns the word of the last read, which the
# mutant's own reads have changed. The helper assertions are left out, so
# that abc pdr must reach the compare point.
#
# The product read of block cycle 1,022 left out (engine-100-bad), so that
# the inverse pass takes a stale word and the engine bench's case runs fail.
# That difference lies 1,024 cycles from reset, which neither abc pdr (frame
# 241 after 22 minutes) nor abc bmc3 (depth 276 after 30 minutes) reached,
# so k-induction must fail on it instead, at the product helper.
prove-mutant-engine-90-bad:
	@$(call mutant_cone,engine-90-bad,engine-90,miter_engine_reads,engine_memory_rule,FAIL,-G HELPERS=0 -G READ_WITH_WRITE=1,abc pdr,scripts/proof_clock_gate.v)

prove-mutant-engine-100-bad:
	@$(call mutant_cone,engine-100-bad,engine-100-bad,miter_engine_reads,engine_memory_rule,NOPROOF,,smtbmc yices,scripts/proof_clock_gate.v)

# ---------------------------------------------------------------------------
# Top 92 with the memory test free
# ---------------------------------------------------------------------------

.PHONY: prove-mutant-top-92-bist prove-mutant-top-92-bist-bad

prove-mutants: prove-mutant-top-92-bist
prove-mutants-bad: prove-mutant-top-92-bist-bad

# k-induction over the helper assertions of miter_top_92_bist
prove-mutant-top-92-bist:
	@$(call mutant_cone,top-92-bist,top-92,miter_top_92_bist,engine_fed_by_top,PASS,,smtbmc yices)

# Enable free to fall for a single cycle, which turns the helpers off, so
# abc pdr must find the inverse pass that runs on
prove-mutant-top-92-bist-bad:
	@$(call mutant_cone,top-92-bist-bad,top-92,miter_top_92_bist,engine_fed_by_top,FAIL,-G SHORTEST_LOW=1,abc pdr)

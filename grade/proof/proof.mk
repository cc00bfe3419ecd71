# Formal comparison of the grade with B0

# Each proof runs in a work folder that holds B0's module and the grade's, renamed with a g1_
# prefix, beside the miter and its SBY file. A run that does not end PASS within
# G1_PROOF_TIMEOUT seconds fails the target.
G1_PROOF ?= $(G1_BUILD)/proof
G1_PROOF_TIMEOUT ?= 900
G1_PROOF_FILES := grade/proof
G1_PROOF_BAD := tests/cases/g1_proof_bad/refused_beat.sed
G1_RENAME := s/\<rwf_\(spill_fill\|operand\|pkg\)\>/g1_rwf_\1/g
# The proof's clock-gate model gives the gate's enable, and the gated flops load on it from clk
G1_GATE_ENABLE := s/@(posedge \([a-z0-9_]*_clock\))/@(posedge clk) if (\1)/
.PHONY: g1-proof g1-proof-bad g1-proof-spill-folder g1-proof-operand-folder
.PHONY: g1-base-sources g1-proof-beat-folder g1-proof-apb-folder g1-proof-bad-spill g1-proof-bad-beat
.PHONY: g1-proof-quiet-folder g1-proof-bad-quiet

# g1_sby FOLDER NAME: run sby on NAME.sby in FOLDER and print PASS, FAIL, TIMEOUT or ERROR
define g1_sby
cd $(1) && timeout --kill-after=30 $(G1_PROOF_TIMEOUT) sby -f $(2).sby > $(2).log 2>&1; status=$$?; \
  if [ $$status = 124 ] || [ $$status = 137 ]; then echo TIMEOUT; \
  elif [ $$status = 0 ] && grep -q "^PASS" $(2)/status; then echo PASS; \
  elif [ $$status = 2 ] && grep -q "^FAIL" $(2)/status; then echo FAIL; \
  else echo "ERROR, sby returned $$status"; fi
endef

# g1_sby_summary FOLDER NAME: the end of the run's log
define g1_sby_summary
grep -E "summary: (engine|successful|  failed|Elapsed clock)|DONE" $(1)/$(2).log | sed "s/^SBY [0-9:]* //"
endef

# g1_spill_folder FOLDER GRADE_MODULE
define g1_spill_folder
	@rm -rf $(1) && mkdir -p $(1)
	@cp $(B0_SOURCES)/rtl/rwf_spill_fill.sv $(G1_PROOF_FILES)/clock_gate.sv $(G1_PROOF_FILES)/spill_miter.sv \
	  $(G1_PROOF_FILES)/spill.sby $(1)/
	@sed -e '$(G1_RENAME)' -e '$(G1_GATE_ENABLE)' $(2) > $(1)/g1_rwf_spill_fill.sv
	@grep -q "^module g1_rwf_spill_fill" $(1)/g1_rwf_spill_fill.sv
endef

g1-proof-spill-folder: b0-sources g1-sources
	$(call g1_spill_folder,$(G1_PROOF)/spill,$(G1_SOURCES)/rtl/rwf_spill_fill.sv)

g1-proof-operand-folder: b0-sources g1-sources
	@rm -rf $(G1_PROOF)/operand && mkdir -p $(G1_PROOF)/operand
	@cp $(B0_SOURCES)/rtl/rwf_pkg.sv $(G1_PROOF_FILES)/clock_gate.sv $(G1_PROOF_FILES)/operand_miter.sv \
	  $(G1_PROOF_FILES)/operand.sby $(G1_PROOF)/operand/
	@sed '$(G1_RENAME)' $(G1_SOURCES)/rtl/rwf_pkg.sv > $(G1_PROOF)/operand/g1_rwf_pkg.sv
	@sed '$(G1_GATE_ENABLE)' $(B0_SOURCES)/rtl/rwf_operand.sv > $(G1_PROOF)/operand/rwf_operand.sv
	@sed -e '$(G1_RENAME)' -e '$(G1_GATE_ENABLE)' $(G1_SOURCES)/rtl/rwf_operand.sv > $(G1_PROOF)/operand/g1_rwf_operand.sv
	@grep -q "^module g1_rwf_operand" $(G1_PROOF)/operand/g1_rwf_operand.sv
	@if grep -n "posedge [a-z0-9_]*_clock" $(G1_PROOF)/operand/rwf_operand.sv $(G1_PROOF)/operand/g1_rwf_operand.sv; \
	then echo "g1-proof: a gated flop is left on its gated clock"; exit 1; fi

# The power changes of release 1.2 are proved against the grade's modules of release 1.1, whose
# sources are B0's with the grade's first two patches
G1_BASE_PATCHES := grade/01-spill-read-select.patch grade/02-writeback-bypass.patch
G1_BASE = $(G1_BUILD)/base
G1_BASE_SOURCES = $(G1_BASE)/src
G1_OLD_RENAME := s/\<rwf_\(spill_fill\|apb\|operand\|pkg\)\>/g1_rwf_\1/g
G1_NEW_RENAME := s/\<rwf_\(spill_fill\|apb\|operand\|pkg\)\>/p_rwf_\1/g
G1_PROOF_BAD_BEAT := tests/cases/g1_proof_bad/beat_gate_fill.sed

g1-base-sources:
	@$(STAGE) g1-base-sources $(G1_BASE)/src.stamp "$(B0_INPUTS) $(G1_BASE_PATCHES)" "$(G1_BASE)/design.json" \
	  $(MAKE) --no-print-directory run-b0-sources B0_BUILD=$(G1_BASE) B0_PATCHES="$(B0_PATCHES) $(G1_BASE_PATCHES)" \
	  B0_DESIGN_FLAGS="--clock clk=$(G1_PERIOD_PS)e-3"

# g1_beat_folder FOLDER NEW_MODULE
define g1_beat_folder
	@rm -rf $(1) && mkdir -p $(1)
	@cp $(G1_PROOF_FILES)/clock_gate.sv $(G1_PROOF_FILES)/beat_miter.sv $(G1_PROOF_FILES)/beat.sby $(1)/
	@sed -e '$(G1_OLD_RENAME)' -e '$(G1_GATE_ENABLE)' $(G1_BASE_SOURCES)/rtl/rwf_spill_fill.sv > $(1)/g1_rwf_spill_fill.sv
	@sed -e '$(G1_NEW_RENAME)' -e '$(G1_GATE_ENABLE)' $(2) > $(1)/p_rwf_spill_fill.sv
	@grep -q "^module p_rwf_spill_fill" $(1)/p_rwf_spill_fill.sv
	@if grep -n "posedge [a-z0-9_]*_clock" $(1)/*.sv; then echo "g1-proof: a gated flop is left on its gated clock"; exit 1; fi
endef

g1-proof-beat-folder: g1-base-sources g1-sources
	$(call g1_beat_folder,$(G1_PROOF)/beat,$(G1_SOURCES)/rtl/rwf_spill_fill.sv)

g1-proof-apb-folder: g1-base-sources g1-sources
	@rm -rf $(G1_PROOF)/apb && mkdir -p $(G1_PROOF)/apb
	@cp $(G1_SOURCES)/rtl/rwf_sync.sv $(G1_PROOF_FILES)/clock_gate.sv $(G1_PROOF_FILES)/apb_miter.sv \
	  $(G1_PROOF_FILES)/apb.sby $(G1_PROOF)/apb/
	@sed -e '$(G1_OLD_RENAME)' -e '$(G1_GATE_ENABLE)' $(G1_BASE_SOURCES)/rtl/rwf_apb.sv > $(G1_PROOF)/apb/g1_rwf_apb.sv
	@sed -e '$(G1_NEW_RENAME)' -e '$(G1_GATE_ENABLE)' $(G1_SOURCES)/rtl/rwf_apb.sv > $(G1_PROOF)/apb/p_rwf_apb.sv
	@grep -q "^module p_rwf_apb" $(G1_PROOF)/apb/p_rwf_apb.sv
	@if grep -n "posedge [a-z0-9_]*_clock" $(G1_PROOF)/apb/*.sv; then echo "g1-proof: a gated flop is left on its gated clock"; exit 1; fi

# g1_quiet_folder FOLDER NEW_MODULE
define g1_quiet_folder
	@rm -rf $(1) && mkdir -p $(1)
	@cp $(B0_SOURCES)/rtl/rwf_pkg.sv $(G1_PROOF_FILES)/clock_gate.sv $(G1_PROOF_FILES)/quiet_miter.sv \
	  $(G1_PROOF_FILES)/quiet.sby $(1)/
	@sed '$(G1_OLD_RENAME)' $(G1_BASE_SOURCES)/rtl/rwf_pkg.sv > $(1)/g1_rwf_pkg.sv
	@sed '$(G1_NEW_RENAME)' $(G1_SOURCES)/rtl/rwf_pkg.sv > $(1)/p_rwf_pkg.sv
	@sed -e '$(G1_OLD_RENAME)' -e '$(G1_GATE_ENABLE)' $(G1_BASE_SOURCES)/rtl/rwf_operand.sv > $(1)/g1_rwf_operand.sv
	@sed -e '$(G1_NEW_RENAME)' -e '$(G1_GATE_ENABLE)' $(2) > $(1)/p_rwf_operand.sv
	@grep -q "^module p_rwf_operand" $(1)/p_rwf_operand.sv
	@if grep -n "posedge [a-z0-9_]*_clock" $(1)/*.sv; then echo "g1-proof: a gated flop is left on its gated clock"; exit 1; fi
endef

g1-proof-quiet-folder: b0-sources g1-base-sources g1-sources
	$(call g1_quiet_folder,$(G1_PROOF)/quiet,$(G1_SOURCES)/rtl/rwf_operand.sv)

# Every proof runs even when another fails: B0 against the grade (spill, operand), and the grade of
# release 1.1 against the power changes (beat, apb, quiet)
G1_PROOFS := spill operand beat apb quiet
g1-proof: g1-proof-spill-folder g1-proof-operand-folder g1-proof-beat-folder g1-proof-apb-folder g1-proof-quiet-folder
	@status=0; \
	for proof in $(G1_PROOFS); do \
	  echo "g1-proof: $$proof, the earlier module against the grade's, started at $$(date +%T)"; \
	  verdict=$$($(call g1_sby,$(G1_PROOF)/$$proof,$$proof)); \
	  $(call g1_sby_summary,$(G1_PROOF)/$$proof,$$proof); \
	  echo "g1-proof: $$proof $$verdict"; \
	  [ "$$verdict" = PASS ] || status=1; \
	done; \
	echo "g1-proof: finished at $$(date +%T), $$([ $$status = 0 ] && echo every proof passed || echo a proof FAILED)"; \
	exit $$status

# Every bad input runs, each of which must make its proof fail
g1-proof-bad: g1-proof-bad-spill g1-proof-bad-beat g1-proof-bad-quiet

G1_PROOF_BAD_QUIET := tests/cases/g1_proof_bad/quiet_c4_on_valid2.sed
g1-proof-bad-quiet: b0-sources g1-base-sources g1-sources
	@echo "g1-proof on the grade's quiet operand selects with $(G1_PROOF_BAD_QUIET): the proof must fail"
	@mkdir -p $(G1_PROOF)
	@sed -f $(G1_PROOF_BAD_QUIET) $(G1_SOURCES)/rtl/rwf_operand.sv > $(G1_PROOF)/rwf_operand_bad_quiet.sv
	@changed=$$(diff $(G1_SOURCES)/rtl/rwf_operand.sv $(G1_PROOF)/rwf_operand_bad_quiet.sv | grep -c '^>'); \
	  if [ "$$changed" != 1 ]; then echo "g1-proof-bad-quiet: $$changed lines changed, expected 1"; exit 1; fi
	$(call g1_quiet_folder,$(G1_PROOF)/bad_quiet,$(G1_PROOF)/rwf_operand_bad_quiet.sv)
	@verdict=$$($(call g1_sby,$(G1_PROOF)/bad_quiet,quiet)); \
	$(call g1_sby_summary,$(G1_PROOF)/bad_quiet,quiet); \
	case "$$verdict" in \
	  FAIL) echo "the check failed on the bad input, as it must";; \
	  PASS) echo "the check passed a bad input"; exit 1;; \
	  *) echo "g1-proof-bad-quiet: $$verdict, where the proof must end FAIL"; exit 1;; \
	esac

g1-proof-bad-beat: g1-base-sources g1-sources
	@echo "g1-proof on the grade's beat-register gate with $(G1_PROOF_BAD_BEAT): the proof must fail"
	@mkdir -p $(G1_PROOF)
	@sed -f $(G1_PROOF_BAD_BEAT) $(G1_SOURCES)/rtl/rwf_spill_fill.sv > $(G1_PROOF)/rwf_spill_fill_bad_beat.sv
	@changed=$$(diff $(G1_SOURCES)/rtl/rwf_spill_fill.sv $(G1_PROOF)/rwf_spill_fill_bad_beat.sv | grep -c '^>'); \
	  if [ "$$changed" != 1 ]; then echo "g1-proof-bad-beat: $$changed lines changed, expected 1"; exit 1; fi
	$(call g1_beat_folder,$(G1_PROOF)/bad_beat,$(G1_PROOF)/rwf_spill_fill_bad_beat.sv)
	@verdict=$$($(call g1_sby,$(G1_PROOF)/bad_beat,beat)); \
	$(call g1_sby_summary,$(G1_PROOF)/bad_beat,beat); \
	case "$$verdict" in \
	  FAIL) echo "the check failed on the bad input, as it must";; \
	  PASS) echo "the check passed a bad input"; exit 1;; \
	  *) echo "g1-proof-bad-beat: $$verdict, where the proof must end FAIL"; exit 1;; \
	esac

g1-proof-bad-spill: b0-sources g1-sources
	@echo "g1-proof on the grade's spill engine with $(G1_PROOF_BAD): the proof must fail"
	@mkdir -p $(G1_PROOF)
	@sed -f $(G1_PROOF_BAD) $(G1_SOURCES)/rtl/rwf_spill_fill.sv > $(G1_PROOF)/rwf_spill_fill_bad.sv
	@changed=$$(diff $(G1_SOURCES)/rtl/rwf_spill_fill.sv $(G1_PROOF)/rwf_spill_fill_bad.sv | grep -c '^>'); \
	  if [ "$$changed" != 1 ]; then echo "g1-proof-bad: $$changed lines changed, expected 1"; exit 1; fi
	$(call g1_spill_folder,$(G1_PROOF)/bad,$(G1_PROOF)/rwf_spill_fill_bad.sv)
	@verdict=$$($(call g1_sby,$(G1_PROOF)/bad,spill)); \
	$(call g1_sby_summary,$(G1_PROOF)/bad,spill); \
	case "$$verdict" in \
	  FAIL) echo "the check failed on the bad input, as it must";; \
	  PASS) echo "the check passed a bad input"; exit 1;; \
	  *) echo "g1-proof-bad: $$verdict, where the proof must end FAIL"; exit 1;; \
	esac

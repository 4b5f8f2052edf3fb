PROOF_OUT ?= $(BUILD)/proof
PROOF_SOLVER ?= yices
SBY ?= sby

# engines of scripts/stage_mutant.sby, yices by default because it takes seconds
proof_engine_yices := k-induction of depth 6 on smtbmc yices
proof_engine_z3 := k-induction of depth 6 on smtbmc z3
proof_engine_pdr := abc pdr

.PHONY: proofs proof-cases proof-stage-mutant proof-stage-mutant-case

proofs: proof-stage-mutant
proof-cases: proof-stage-mutant-case

# A copy of the stage with one patch from tests/cases sits beside the original in
# every partition and sees the same inputs. $(1) patch, $(2) run folder, $(3) status
# that the run must end with (PASS or FAIL), $(4) name in the result line.
define stage_mutant_run
	@rm -rf $(2) && mkdir -p $(2)
	@cp rtl/etb_stage.sv $(2)/etb_stage_mutant.sv
	@patch -s $(2)/etb_stage_mutant.sv < $(1) || { echo "FAIL $(4): $(1) does not apply"; exit 1; }
	@sed -i 's/^module etb_stage (/module etb_stage_mutant (/' $(2)/etb_stage_mutant.sv
	@grep -q '^module etb_stage_mutant (' $(2)/etb_stage_mutant.sv || { echo "FAIL $(4): no module to rename"; exit 1; }
	@start=$$(date +%s); \
	  PROOF_MUTANT=$(abspath $(2))/etb_stage_mutant.sv $(SBY) -f -d $(2)/sby scripts/stage_mutant.sby $(PROOF_SOLVER) > $(2)/sby.log 2>&1; \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  verdict=$$(grep -o "DONE ([A-Z]*" $(2)/sby.log | tail -1 | cut -c7-); \
	  for line in $$(grep -o "failed assertion .*stage_mutant_proof.sv:[0-9]*" $(2)/sby.log | sed 's/.*://' | sort -nu | head -8); do \
	    echo "  line $$line: $$(sed -n "$${line}p" scripts/stage_mutant_proof.sv | sed 's/^ *//')"; \
	  done; \
	  if [ "$$verdict" = "$(3)" ] && [ $$status -eq $(if $(filter PASS,$(3)),0,2) ]; then \
	    echo "PASS $(4): $(if $(filter PASS,$(3)),proved,refuted as expected) by $(proof_engine_$(PROOF_SOLVER)), $${seconds} s"; \
	  else \
	    echo "FAIL $(4): $${verdict:-no verdict} (exit $$status) where $(3) is expected (see $(2)/sby.log)"; exit 1; \
	  fi
endef

# the surviving mutant of the page flags' load, against the original in the whole core
proof-stage-mutant:
	$(call stage_mutant_run,tests/cases/stage_flags_accept_stuck.patch,$(PROOF_OUT)/stage_mutant,PASS,proof-stage-mutant)

# the same proof on a stage that comes out of reset ready, which it must refute
proof-stage-mutant-case:
	$(call stage_mutant_run,tests/cases/stage_ready_reset_inverted.patch,$(PROOF_OUT)/stage_mutant_case,FAIL,proof-stage-mutant-case)

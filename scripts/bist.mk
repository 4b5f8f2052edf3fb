BIST_OUT ?= $(CHECKS_OUT)/bist_gates
BIST_HIST_NETLIST ?= $(HIST_FINAL).v
BIST_PLUSARGS ?=
BIST_TIME_LIMIT_S := 300

.PHONY: check-bist-gates check-bist-gates-case

# BIST of all 40 macros through APB on the final netlists, clean and then with one stuck cell
# in each macro in turn. +first_fault and +last_fault pick macros by fail bit (8N+k for lane k
# of partition N, 32 on for BIST_FAIL_TOP), and +fault_kind takes the models' other faults.
check-bist-gates: $(KIT_CELLS)
	@mkdir -p $(BIST_OUT)
	@for file in $(MACRO_MODELS) $(BIST_HIST_NETLIST) $(TOP_FINAL).v; do \
	  [ -f $$file ] || { echo "FAIL bist gates: $$file is missing"; exit 1; }; \
	done
	@printf '%s\n' $(MACRO_MODELS) $(KIT_CELLS) $(BIST_HIST_NETLIST) $(TOP_FINAL).v tests/bist_gates_tb.sv > $(BIST_OUT)/files.f
	@start=$$(date +%s); \
	  timeout $(BIST_TIME_LIMIT_S) $(call sim_check_gates_pinned,$(BIST_OUT)/files.f,bist_gates_tb) $(BIST_PLUSARGS) \
	    > $(BIST_OUT)/sim.log 2>&1; status=$$?; \
	  grep -E "^  |^(PASS|FAIL) bist gates" $(BIST_OUT)/sim.log; \
	  echo "bist gates: compiled and ran in $$(( $$(date +%s) - start )) s (exit $$status, log $(BIST_OUT)/sim.log)"; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS bist gates" $(BIST_OUT)/sim.log; then \
	    if [ $$status -eq 124 ]; then echo "FAIL bist gates: no verdict within $(BIST_TIME_LIMIT_S) s"; \
	    elif ! grep -q "^FAIL bist gates" $(BIST_OUT)/sim.log; then \
	      grep -v warning $(BIST_OUT)/sim.log | tail -n 3; \
	      echo "FAIL bist gates: the simulation ended without a verdict (see $(BIST_OUT)/sim.log)"; fi; \
	    exit 1; \
	  fi

# a partition netlist whose bist_fail[3] is tied low must fail the lane 3 macro's fault
check-bist-gates-case: $(KIT_CELLS)
	@mkdir -p $(CASES_OUT)
	@sed -f tests/cases/bist_fail_bit_lost.sed $(HIST_FINAL).v > $(CASES_OUT)/bist_fail_bit_lost.v
	@$(call expect_fail,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-bist-gates \
	  BIST_HIST_NETLIST=$(CASES_OUT)/bist_fail_bit_lost.v BIST_OUT=$(CASES_OUT)/bist_gates \
	  BIST_PLUSARGS="+first_fault=19 +last_fault=19",bist_gates,lane 3 macro of partition 2 passed with a stuck fault)

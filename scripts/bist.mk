include scripts/grades.mk

BIST_OUT ?= $(CHECKS_OUT)/bist_gates
BIST_HIST_NETLIST ?= $(HIST_FINAL).v
BIST_PLUSARGS ?=
BIST_TIME_LIMIT_S := 300

.PHONY: check-bist-gates check-bist-gates-case

# BIST of all 40 macros through APB on the final netlists at each grade's clk period, clean
# and then with one stuck cell in each macro in turn. +first_fault and +last_fault pick
# macros by fail bit (8N+k for lane k of partition N, 32 on for BIST_FAIL_TOP), and
# +fault_kind takes the models' other faults.
check-bist-gates: $(KIT_CELLS)
	@mkdir -p $(BIST_OUT)
	@for file in $(MACRO_MODELS) $(BIST_HIST_NETLIST) $(TOP_FINAL).v; do \
	  [ -f $$file ] || { echo "FAIL bist gates: $$file is missing"; exit 1; }; \
	done
	@printf '%s\n' $(MACRO_MODELS) $(KIT_CELLS) $(BIST_HIST_NETLIST) $(TOP_FINAL).v tests/bist_gates_tb.sv > $(BIST_OUT)/files.f
	@status=0; \
	for grade in $(CHECK_GRADES); do \
	  $(call grade_settings,bist gates); \
	  log=$(BIST_OUT)/sim.$$grade.log; \
	  start=$$(date +%s); \
	  timeout $(BIST_TIME_LIMIT_S) $(call sim_check_gates_pinned,$(BIST_OUT)/files.f,bist_gates_tb) \
	    +grade=$$grade +period_ns=$$period $(BIST_PLUSARGS) > $$log 2>&1; result=$$?; \
	  grep -E "^  |^(PASS|FAIL) bist gates" $$log; \
	  echo "bist gates $$grade: compiled and ran in $$(( $$(date +%s) - start )) s (exit $$result, log $$log)"; \
	  if [ $$result -ne 0 ] || ! grep -q "^PASS bist gates $$grade:" $$log; then \
	    status=1; \
	    if [ $$result -eq 124 ]; then echo "FAIL bist gates $$grade: no verdict within $(BIST_TIME_LIMIT_S) s"; \
	    elif ! grep -q "^FAIL bist gates" $$log; then \
	      grep -v warning $$log | tail -n 3; \
	      echo "FAIL bist gates $$grade: the simulation ended without a verdict (see $$log)"; fi; \
	  fi; \
	done; \
	exit $$status

# a partition netlist whose bist_fail[3] is tied low must fail the lane 3 macro's fault
check-bist-gates-case: $(KIT_CELLS)
	@mkdir -p $(CASES_OUT)
	@sed -f tests/cases/bist_fail_bit_lost.sed $(HIST_FINAL).v > $(CASES_OUT)/bist_fail_bit_lost.v
	@! cmp -s $(HIST_FINAL).v $(CASES_OUT)/bist_fail_bit_lost.v || { echo "FAIL case bist_gates: tests/cases/bist_fail_bit_lost.sed changed nothing"; exit 1; }
	@$(call expect_fail,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-bist-gates CHECK_GRADES=1300 \
	  BIST_HIST_NETLIST=$(CASES_OUT)/bist_fail_bit_lost.v BIST_OUT=$(CASES_OUT)/bist_gates \
	  BIST_PLUSARGS="+first_fault=19 +last_fault=19",bist_gates,lane 3 macro of partition 2 passed with a stuck fault)

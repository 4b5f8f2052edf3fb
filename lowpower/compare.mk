# release 2.1 against release 2.0 on the RTL: every output of the block, in every clk cycle of
# release 2.0's twelve bench runs, equal on both RTLs or free in that cycle
COMPARE_LP_OUT ?= $(BUILD)/compare_lp
COMPARE_LP_RUNS := $(METAL_BENCH_RUNS)

# release 2.1's RTL is the copy that lowpower-sources patches. Both releases run release 2.0's
# testbench, so that they see the same stimulus.
compare_lp_rtl_2.0 = $(DERIVATIVE_TOP)/rtl
compare_lp_rtl_2.1 = $(LP_TOP)/rtl
compare_lp_sources = models/ICGx1_ASAP7_75t_R.sv $(wildcard models/fake*.sv) $(sort $(wildcard $(1)/etb*.sv)) \
  tb/etb_model_pkg.sv $(DERIVATIVE_TOP)/tb/etb_tb.sv tests/rtl_recorder.sv

# $(1) release, $(2) run, $(3) folder. The recipe ends with exit 0 whatever the run gives, so
# that every run is compared, and leaves the run's exit status to the comparison.
define compare_lp_record
	@rm -rf $(3) && mkdir -p $(3)
	@printf '%s\n' $(call compare_lp_sources,$(compare_lp_rtl_$(1))) > $(3)/files.f
	@start=$$(date +%s); \
	  $(SIM_RUN) -f $(3)/files.f --top rtl_recorder $(call metal_bench_args,$(2)) +period_ns=$(BENCH_1400_PERIOD) \
	    +rtl_record=$(3)/record.txt > $(3)/sim.log 2>&1; status=$$?; \
	  echo "exit $$status seconds $$(( $$(date +%s) - start ))" > $(3)/status; \
	  [ ! -f $(3)/record.txt ] || gzip -1 -f $(3)/record.txt
endef

# $(1) run, $(2) folder of the two releases' runs, $(3) release 2.1's RTL folder
define compare_lp_run
	$(call compare_lp_record,2.0,$(1),$(2)/2.0)
	$(call compare_lp_record,2.1,$(1),$(2)/2.1)
	@start=$$(date +%s); \
	  $(PYTHON) scripts/rtl_compare.py --run $(1) --reference $(2)/2.0 --candidate $(2)/2.1 --labels 2.0 2.1 \
	    --ports $(compare_lp_rtl_2.0)/etb.sv --ports $(3)/etb.sv --differences $(2)/differences.txt \
	    > $(2)/compare.log 2>&1; \
	  echo "runs $$(sed 's/.* seconds //' $(2)/2.0/status) s and $$(sed 's/.* seconds //' $(2)/2.1/status) s," \
	    "comparison $$(( $$(date +%s) - start )) s" > $(2)/times
endef

define compare_lp_rule
.PHONY: compare-rtl-lp-$(1) compare-rtl-lp-record-$(1)
compare-rtl-lp-record-$(1): derivative-sources lowpower-sources
	@rm -f $(COMPARE_LP_OUT)/$(1)/compare.log
	$$(call compare_lp_run,$(1),$(COMPARE_LP_OUT)/$(1),$(compare_lp_rtl_2.1))

compare-rtl-lp-$(1): compare-rtl-lp-record-$(1)
	@cat $(COMPARE_LP_OUT)/$(1)/compare.log
	@grep -q "^PASS rtl_compare $(1):" $(COMPARE_LP_OUT)/$(1)/compare.log
endef

$(foreach run,$(COMPARE_LP_RUNS),$(eval $(call compare_lp_rule,$(run))))

# every run, its differences and its verdict, then one verdict for all
.PHONY: compare-rtl-lp
compare-rtl-lp: $(foreach run,$(COMPARE_LP_RUNS),compare-rtl-lp-record-$(run))
	@failed=0; \
	  for run in $(COMPARE_LP_RUNS); do \
	    log=$(COMPARE_LP_OUT)/$$run/compare.log; \
	    if [ ! -f $$log ]; then echo "FAIL rtl_compare $$run: no comparison"; failed=1; continue; fi; \
	    grep -E "^  (FAIL|STIMULUS)" $$log | head -5; \
	    grep -E "^(PASS|FAIL) rtl_compare" $$log; \
	    echo "  $$(grep -m1 "^$$run: " $$log), $$(cat $(COMPARE_LP_OUT)/$$run/times)"; \
	    grep -q "^PASS rtl_compare $$run:" $$log || failed=1; \
	  done; \
	  if [ $$failed -eq 0 ]; then echo "PASS compare-rtl-lp: $(words $(COMPARE_LP_RUNS)) runs"; \
	  else echo "FAIL compare-rtl-lp: see $(COMPARE_LP_OUT)/RUN/compare.log and differences.txt"; exit 1; fi

# a release 2.1 RTL with a bad patch from tests/cases, on which one run must fail for a
# difference where the output is not free
COMPARE_LP_CASE := compare_table_link_bubble
COMPARE_LP_CASE_RUN := pages
COMPARE_LP_CASE_OUT = $(COMPARE_LP_OUT)/cases/$(COMPARE_LP_CASE)

.PHONY: compare-rtl-lp-case compare-rtl-lp-case-sources
compare-rtl-lp-case-sources: derivative-sources lowpower-sources
	@rm -rf $(COMPARE_LP_CASE_OUT) && mkdir -p $(COMPARE_LP_CASE_OUT) && cp -r $(LP_TOP)/rtl $(COMPARE_LP_CASE_OUT)/rtl && \
	  patch -s -p1 -d $(COMPARE_LP_CASE_OUT) < tests/cases/$(COMPARE_LP_CASE).patch

compare-rtl-lp-case: compare_lp_rtl_2.1 = $(COMPARE_LP_CASE_OUT)/rtl
compare-rtl-lp-case: compare-rtl-lp-case-sources
	$(call compare_lp_run,$(COMPARE_LP_CASE_RUN),$(COMPARE_LP_CASE_OUT),$(COMPARE_LP_CASE_OUT)/rtl)
	@log=$(COMPARE_LP_CASE_OUT)/compare.log; \
	  if grep -q "^PASS rtl_compare" $$log; then \
	    echo "FAIL case $(COMPARE_LP_CASE): the comparison passed on a bad design"; exit 1; \
	  elif grep -q "^  FAIL .*: tbl_valid .* not free in any cycle" $$log && grep -q "^FAIL rtl_compare .* not free" $$log; then \
	    echo "PASS case $(COMPARE_LP_CASE): $$(grep -m1 '^  FAIL .*: tbl_valid ' $$log | cut -c1-220)"; \
	    grep -E "^FAIL rtl_compare" $$log; \
	  else \
	    echo "FAIL case $(COMPARE_LP_CASE): the comparison did not fail for tbl_valid (see $$log)"; exit 1; \
	  fi

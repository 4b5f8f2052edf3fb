# release 2.1's design descriptions, release 2.0's with this release's copies of every
# patched file, and each level's files checked against what its synthesis reads
lowpower_design = $(PYTHON) scripts/lowpower_design.py \
  --patches $(DERIVATIVE_RTL_PATCHES) $(DERIVATIVE_TB_PATCHES) $(LP_RTL_PATCHES) $(LP_TB_PATCHES) \
  --synthesized etb_hist $(LP_HIST_SOURCES) --synthesized etb $(LP_TOP_SOURCES)

.PHONY: lowpower-designs check-lowpower-designs check-lowpower-designs-case

lowpower-designs: derivative-designs lowpower-sources
	@$(lowpower_design)

check-lowpower-designs:
	@$(lowpower_design) --check

# a partition description that still names release 2.0's lane
check-lowpower-designs-case:
	@mkdir -p $(CASES_OUT)
	@sed -f tests/cases/lowpower_design_stale.sed designs/etb_hist_1400_lp.json > $(CASES_OUT)/etb_hist_1400_lp.json
	@! cmp -s designs/etb_hist_1400_lp.json $(CASES_OUT)/etb_hist_1400_lp.json || { echo "FAIL case lowpower_design: tests/cases/lowpower_design_stale.sed changed nothing"; exit 1; }
	@$(call expect_fail,$(lowpower_design) --pair designs/etb_hist_1400.json $(CASES_OUT)/etb_hist_1400_lp.json --check,lowpower_design,differs from designs/etb_hist_1400.json)

ci: check-lowpower-designs check-lowpower-designs-case

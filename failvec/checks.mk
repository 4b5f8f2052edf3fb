# the project's own checks on both dies' changed tops, with their patched RTL and
# testbench; each die keeps its own partition
FAILVEC_CHECKS_OUT ?= $(BUILD)/checks_failvec
FAILVEC_LP_CHECKS_OUT ?= $(BUILD)/checks_failvec_lp

FAILVEC_CHECK_SETTINGS = TOP_FINAL=$(FAILVEC_METAL_FINAL) HIST_FINAL=$(SPARE_HIST_FINAL) HIST_VIEW_DIR=$(SPARE_HIST_VIEWS) \
  CHECKS_OUT=$(FAILVEC_CHECKS_OUT) XPROP_RTL_DIR=$(FAILVEC_METAL)/rtl CHECK_RTL='$$(wildcard $(FAILVEC_METAL)/rtl/etb*.sv)' \
  BENCH_FILES="$(FAILVEC_METAL)/tb/etb_model_pkg.sv $(FAILVEC_METAL)/tb/etb_tb.sv" \
  IR_STATED_TOP=etb_failvec IR_STATED_PARTITION=etb_hist_spare IR_STATED_OUT=$(FAILVEC_CHECKS_OUT)/ir_stated

# release 2.1's settings with this release's top, whose configurations carry no grade suffix
FAILVEC_LP_CHECK_SETTINGS = CHECK_GRADES=$(LP_GRADE) GRADES_LABEL=$(LP_GRADE) grade_suffix_1400= \
  TOP_FINAL=$(FAILVEC_LP_FINAL) HIST_FINAL=$(LP_HIST_FINAL) HIST_VIEW_DIR=$(LP_HIST) \
  CHECKS_OUT=$(FAILVEC_LP_CHECKS_OUT) XPROP_RTL_DIR=$(FAILVEC_LP)/rtl \
  CHECK_RTL='$$(wildcard $(FAILVEC_LP)/rtl/etb*.sv)' \
  BENCH_FILES="$(FAILVEC_LP)/tb/etb_model_pkg.sv $(FAILVEC_LP)/tb/etb_tb.sv" \
  IR_STATED_TOP=etb_1400_failvec IR_STATED_PARTITION=etb_hist_1400_lp IR_STATED_OUT=$(FAILVEC_LP_CHECKS_OUT)/ir_stated \
  POWER_LIMITS="$(LP_POWER_LIMITS)"
FAILVEC_LP_LAYOUT_SETTINGS = DERIVATIVE_HIST_FINAL=$(LP_HIST_FINAL) DERIVATIVE_TOP_FINAL=$(FAILVEC_LP_FINAL) \
  DERIVATIVE_CHECK_HIST_VIEWS=$(LP_HIST) DERIVATIVE_CHECK_TOP_VIEWS=$(FAILVEC_LP) DERIVATIVE_CHECKS_OUT=$(FAILVEC_LP_CHECKS_OUT)

.PHONY: own-checks-failvec own-checks-failvec-lp

own-checks-failvec: failvec-sources $(FAILVEC_METAL_FINAL).odb $(SPARE_HIST_FINAL).odb \
  $(foreach c,$(VIEW_CORNERS),$(SPARE_HIST_VIEWS)/etb_hist.$(c).lib)
	@failed=; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-checks $(FAILVEC_CHECK_SETTINGS) || failed=own-checks; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-spare-spacing \
	  SPARE_TOP_FINAL=$(FAILVEC_METAL_FINAL) SPACING_OUT=$(FAILVEC_CHECKS_OUT)/spacing || failed="$$failed check-spare-spacing"; \
	[ -z "$$failed" ] || { echo "FAIL own checks failvec: $$failed"; exit 1; }; \
	echo "PASS own checks failvec: own-checks check-spare-spacing"

own-checks-failvec-lp: failvec-sources $(FAILVEC_LP_FINAL).odb
	@failed=; \
	$(lowpower_make) own-checks $(FAILVEC_LP_CHECK_SETTINGS) || failed=own-checks; \
	$(lowpower_make) check-spare-spacing-1400 $(FAILVEC_LP_LAYOUT_SETTINGS) || failed="$$failed check-spare-spacing-1400"; \
	[ -z "$$failed" ] || { echo "FAIL own checks failvec lp: $$failed"; exit 1; }; \
	echo "PASS own checks failvec lp: own-checks check-spare-spacing-1400"

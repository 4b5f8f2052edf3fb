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

.PHONY: own-checks-failvec own-checks-failvec-lp check-pins-failvec

# each changed top's pins against the release that it mends
check-pins-failvec: $(METAL_BUILD)/etb.lef $(FAILVEC_METAL)/etb.lef $(LP_TOP)/etb.lef $(FAILVEC_LP)/etb.lef
	@mkdir -p $(FAILVEC_CHECKS_OUT)/pins
	@status=0; \
	for pair in $(METAL_BUILD):1.4:$(FAILVEC_METAL):1.5 $(LP_TOP):2.1:$(FAILVEC_LP):2.2; do \
	  IFS=: read reference released folder release <<< "$$pair"; \
	  log=$(FAILVEC_CHECKS_OUT)/pins/etb_$$release.txt; \
	  $(PYTHON) scripts/pin_compare.py --level etb --names "release $$released" "release $$release" \
	    $$reference/etb.lef $$folder/etb.lef > $$log 2>&1; result=$$?; tail -n 1 $$log; \
	  if [ $$result -ne 0 ] || ! grep -q "^PASS pin comparison etb:" $$log; then \
	    grep -q "^FAIL pin comparison etb:" $$log || echo "FAIL pin comparison etb: no verdict (see $$log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

own-checks-failvec: failvec-sources $(FAILVEC_METAL_FINAL).odb $(SPARE_HIST_FINAL).odb \
  $(foreach c,$(VIEW_CORNERS),$(SPARE_HIST_VIEWS)/etb_hist.$(c).lib)
	@failed=; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-checks $(FAILVEC_CHECK_SETTINGS) || failed=own-checks; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-spare-spacing \
	  SPARE_TOP_FINAL=$(FAILVEC_METAL_FINAL) SPACING_OUT=$(FAILVEC_CHECKS_OUT)/spacing || failed="$$failed check-spare-spacing"; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-pins-failvec || failed="$$failed check-pins-failvec"; \
	[ -z "$$failed" ] || { echo "FAIL own checks failvec: $$failed"; exit 1; }; \
	echo "PASS own checks failvec: own-checks check-spare-spacing check-pins-failvec"

own-checks-failvec-lp: failvec-sources $(FAILVEC_LP_FINAL).odb
	@failed=; \
	$(lowpower_make) own-checks $(FAILVEC_LP_CHECK_SETTINGS) || failed=own-checks; \
	$(lowpower_make) check-spare-spacing-1400 $(FAILVEC_LP_LAYOUT_SETTINGS) || failed="$$failed check-spare-spacing-1400"; \
	[ -z "$$failed" ] || { echo "FAIL own checks failvec lp: $$failed"; exit 1; }; \
	echo "PASS own checks failvec lp: own-checks check-spare-spacing-1400"

# excerpts of the sign-off reports for runs/, the runs given as FAILVEC_RUNS, pairs of a
# configuration and its run's name (etb_failvec:etb_failvec-signoff-1)
.PHONY: excerpts-failvec
excerpts-failvec:
	@test -n "$(FAILVEC_RUNS)" || { echo "FAIL excerpts-failvec: give FAILVEC_RUNS as configuration:run pairs"; exit 1; }
	@for pair in $(FAILVEC_RUNS); do \
	  config=$${pair%%:*}; run=$${pair#*:}; \
	  $(PYTHON) scripts/signoff_excerpt.py --run $$run --command "signoff run signoff/$$config.toml --record" \
	    $(BUILD)/signoff/$$config/report.json runs/$$config.signoff.txt || exit 1; \
	  head -3 runs/$$config.signoff.txt; \
	done

# the drc windows that hold each change's new wires, and the runs that drew them; seeded
# runs of the drc check with their own --out are added to FAILVEC_DRC_RUNS or
# FAILVEC_LP_DRC_RUNS
FAILVEC_DRC_RUNS ?= $(SIGNOFF_RUNS)/etb_failvec $(SIGNOFF_RUNS)/etb_failvec_1300
FAILVEC_LP_DRC_RUNS ?= $(SIGNOFF_RUNS)/etb_1400_failvec
.PHONY: drc-windows-failvec
drc-windows-failvec:
	@status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory drc-windows DRC_WINDOWS_DEF=$(FAILVEC_METAL_FINAL).def \
	  DRC_WINDOWS_START=$(METAL_BUILD)/$(METAL_STAGE).def DRC_WINDOWS_NETS=$(FAILVEC_METAL_FINAL)_nets.txt \
	  DRC_WINDOWS_OUT=$(FAILVEC_CHECKS_OUT)/drc_windows DRC_WINDOWS_RUNS="$(FAILVEC_DRC_RUNS)" || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory drc-windows DRC_WINDOWS_DEF=$(FAILVEC_LP_FINAL).def \
	  DRC_WINDOWS_START=$(LP_TOP_FINAL).def DRC_WINDOWS_NETS=$(FAILVEC_LP_FINAL)_nets.txt \
	  DRC_WINDOWS_OUT=$(FAILVEC_LP_CHECKS_OUT)/drc_windows DRC_WINDOWS_RUNS="$(FAILVEC_LP_DRC_RUNS)" || status=1; \
	exit $$status

ifndef lowpower_checks_read
lowpower_checks_read := 1

# The project's own checks on release 2.1's two levels, with its patched RTL and release
# 2.0's testbench, and release 2.1's power bar. The layouts and views are read as they
# stand and never rebuilt here, so a missing file fails its check. Sign-off's runs and
# configurations of release 2.1 carry the suffix _1400_lp.
LP_CHECKS_OUT ?= $(BUILD)/checks_lp
LP_POWER_LIMITS := --limit idle $(IDLE_LIMIT_PCT) --limit one_partition $(ONE_PARTITION_LIMIT_PCT) \
  --limit-mw workload 37.0 --limit-mw idle 1.822 --limit-mw one_partition 9.062

LP_CHECK_SETTINGS = CHECK_GRADES=$(LP_GRADE) GRADES_LABEL=$(LP_GRADE) grade_suffix_1400=_1400_lp \
  TOP_FINAL=$(LP_TOP_FINAL) HIST_FINAL=$(LP_HIST_FINAL) HIST_VIEW_DIR=$(LP_HIST) \
  CHECKS_OUT=$(LP_CHECKS_OUT) XPROP_RTL_DIR=$(LP_TOP)/rtl \
  CHECK_RTL='$$(wildcard $(LP_TOP)/rtl/etb*.sv)' \
  BENCH_FILES="$(LP_TOP)/tb/etb_model_pkg.sv $(LP_TOP)/tb/etb_tb.sv" \
  IR_STATED_TOP=etb IR_STATED_PARTITION=etb_hist IR_STATED_OUT=$(LP_CHECKS_OUT)/ir_stated \
  POWER_LIMITS="$(LP_POWER_LIMITS)"

lowpower_checks_file := $(lastword $(MAKEFILE_LIST))
lowpower_make = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f $(derivative_checks_file) -f $(lowpower_checks_file) --no-print-directory

# release 2.0's layout checks, pointed at release 2.1's layouts
LP_LAYOUT_SETTINGS = DERIVATIVE_HIST_FINAL=$(LP_HIST_FINAL) DERIVATIVE_TOP_FINAL=$(LP_TOP_FINAL) \
  DERIVATIVE_CHECK_HIST_VIEWS=$(LP_HIST) DERIVATIVE_CHECK_TOP_VIEWS=$(LP_TOP) DERIVATIVE_CHECKS_OUT=$(LP_CHECKS_OUT) \
  PIN_OUT=$(LP_CHECKS_OUT)/pins
LP_CHECKS := check-spare-spacing-1400 strip-cells-1400 check-pins-lp

# both levels' pins against the released abstracts that release 2.0's were held to
.PHONY: check-pins-lp
check-pins-lp:
	@mkdir -p $(LP_CHECKS_OUT)/pins
	@status=0; \
	for level in etb_hist:$(PIN_REFERENCE_HIST):1.3:$(LP_HIST) etb:$(PIN_REFERENCE_TOP):1.4:$(LP_TOP); do \
	  IFS=: read name reference release folder <<< "$$level"; \
	  $(PYTHON) scripts/pin_compare.py --level $$name --names "release $$release" "release 2.1" $$reference $$folder/$$name.lef \
	    > $(LP_CHECKS_OUT)/pins/$$name.txt 2>&1; result=$$?; cat $(LP_CHECKS_OUT)/pins/$$name.txt; \
	  if [ $$result -ne 0 ] || ! grep -q "^PASS pin comparison $$name:" $(LP_CHECKS_OUT)/pins/$$name.txt; then \
	    grep -q "^FAIL pin comparison $$name:" $(LP_CHECKS_OUT)/pins/$$name.txt || echo "FAIL pin comparison $$name: no verdict"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: own-checks-lp own-check-cases-lp check-power-lp-case
own-checks-lp: lowpower-sources
	@failed=; \
	$(lowpower_make) own-checks $(LP_CHECK_SETTINGS) || failed=own-checks; \
	for check in $(LP_CHECKS); do \
	  $(lowpower_make) $$check $(LP_LAYOUT_SETTINGS) || failed="$$failed $$check"; \
	done; \
	$(lowpower_make) compare-rtl-lp || failed="$$failed compare-rtl-lp"; \
	[ -z "$$failed" ] || { echo "FAIL own checks lp: $$failed"; exit 1; }; \
	echo "PASS own checks lp: own-checks $(LP_CHECKS) compare-rtl-lp"

# release 2.0's layout under release 2.1's bar, which it must miss at full load
check-power-lp-case: CASES_OUT = $(LP_CHECKS_OUT)/cases
check-power-lp-case: derivative-sources
	@mkdir -p $(CASES_OUT)
	@$(call expect_fail,$(derivative_make) check-power $(DERIVATIVE_CHECK_SETTINGS) POWER_OUT=$(CASES_OUT)/power_release_2_0 \
	  POWER_LIMITS="$(LP_POWER_LIMITS)",power_lp_bar,workload [0-9.]* mW. limit 37 mW)

own-check-cases-lp: check-power-lp-case compare-rtl-lp-case equiv-case-etb_hist_lp recover-lp-case

# the layout pictures of release 2.1 committed in runs/
lp_image_lefs = $(TECH_LEF) $(CELL_LEFS) $(foreach m,$($(1)_MACROS),$(KIT_LEF)/$(m).lef) \
  $(foreach h,$($(1)_HARD),$(lp_build_$(h))/$(h).lef)

.PHONY: pictures-lp
pictures-lp:
	@IMAGE_KIND=final IMAGE_LEFS="$(call lp_image_lefs,etb_hist)" IMAGE_DEF=$(LP_HIST_FINAL).def IMAGE_WIDTH=600 \
	  IMAGE_PNG=runs/etb_hist_1400_lp.png $(IMAGE_OPENROAD) scripts/layout_image.tcl > $(LP_HIST)/image.log 2>&1
	@IMAGE_KIND=final IMAGE_LEFS="$(call lp_image_lefs,etb)" IMAGE_DEF=$(LP_TOP_FINAL).def IMAGE_WIDTH=1000 \
	  IMAGE_PNG=runs/etb_1400_lp.png $(IMAGE_OPENROAD) scripts/layout_image.tcl > $(LP_TOP)/image.log 2>&1
	@ls -l runs/etb_hist_1400_lp.png runs/etb_1400_lp.png

# excerpts of release 2.1's sign-off reports for runs/, with the runs' names given as
# LP_HIST_RUN and LP_TOP_RUN and the commands as LP_HIST_COMMAND and LP_TOP_COMMAND
LP_HIST_COMMAND ?= signoff run signoff/etb_hist_1400_lp.toml
LP_TOP_COMMAND ?= signoff run signoff/etb_1400_lp.toml
.PHONY: excerpts-lp
excerpts-lp:
	@test -n "$(LP_HIST_RUN)" -a -n "$(LP_TOP_RUN)" || { echo "FAIL excerpts-lp: give LP_HIST_RUN and LP_TOP_RUN"; exit 1; }
	@$(PYTHON) scripts/signoff_excerpt.py --run $(LP_HIST_RUN) --command "$(LP_HIST_COMMAND)" \
	  $(BUILD)/signoff/etb_hist_1400_lp/report.json runs/etb_hist_1400_lp.signoff.txt
	@$(PYTHON) scripts/signoff_excerpt.py --run $(LP_TOP_RUN) --command "$(LP_TOP_COMMAND)" \
	  $(BUILD)/signoff/etb_1400_lp/report.json runs/etb_1400_lp.signoff.txt
	@head -3 runs/etb_hist_1400_lp.signoff.txt runs/etb_1400_lp.signoff.txt

# the integration notes' tables of release 2.1's groups
.PHONY: spare-tables-lp
spare-tables-lp:
	@$(call spare_groups,etb_hist,$(LP_HIST_FINAL)) --list /dev/null --table-only --table $(SPARE_TABLE_DIR)/spare_groups_etb_hist_1400_lp.rst
	@$(call spare_groups,etb,$(LP_TOP_FINAL)) --list /dev/null --table-only --table $(SPARE_TABLE_DIR)/spare_groups_etb_1400_lp.rst
	@sed -i 's/(make spare-tables)/(make spare-tables-lp)/' $(SPARE_TABLE_DIR)/spare_groups_etb_hist_1400_lp.rst $(SPARE_TABLE_DIR)/spare_groups_etb_1400_lp.rst

# release 2.1's unit table, as release 2.0's in lowpower/power.mk
$(eval $(call units_rule,lp,$(LP_HIST_FINAL),$(LP_TOP_FINAL),$(LP_HIST)/etb_hist.lef,$(LP_CHECK_SETTINGS)))
power-units-lp: lowpower-sources

endif

include scripts/grades.mk

# the sign-off command adds power.macro_mw to a macro's Liberty power; this check
# takes each macro at its stated draw alone, as each grade's limits state it, and holds
# each level to the share of the drop that those limits give it
IR_STATED_OUT ?= $(BUILD)/checks/ir_stated
IR_STATED_THREADS ?= 4
IR_STATED_OPENROAD ?= openroad -no_init -no_splash -threads $(IR_STATED_THREADS) -exit
IR_STATED_POWER ?=

IR_STATED_LEFS = $(TECH_LEF) $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)

# the top's and the partition's sign-off configurations, by name without the grade suffix
IR_STATED_TOP ?= etb
IR_STATED_PARTITION ?= etb_hist

# $(1) folder under IR_STATED_OUT, $(2) further options; run in a loop that sets grade and suffix
ir_stated = $(PYTHON) scripts/ir_stated.py --grade $$grade --top signoff/$(IR_STATED_TOP)$$suffix.toml \
  --partition signoff/$(IR_STATED_PARTITION)$$suffix.toml --signoff-dir $(SIGNOFF_RUNS) \
  --lef $(IR_STATED_LEFS) --liberty $(firstword $(TYPICAL_LIBS)) --rc $(PLATFORM_DIR)/setRC.tcl --flow flow \
  --tcl scripts/ir_stated.tcl --openroad "$(IR_STATED_OPENROAD)" --out $(IR_STATED_OUT)/$$grade$(1) $(2)

# $(1) name in the result lines, $(2) the command
ir_stated_grades = status=0; \
	for grade in $(CHECK_GRADES); do \
	  $(call grade_settings,$(1)); \
	  $(2) || status=1; \
	done; \
	exit $$status

.PHONY: check-ir-stated check-ir-stated-calibration check-ir-stated-cases

check-ir-stated:
	@$(call ir_stated_grades,ir stated,$(call ir_stated,,--scale $(IR_LOAD_SCALE) --limit-pct $(IR_LIMIT_PCT) $(IR_STATED_POWER)))

# the same analysis with the sign-off command's power must give its own drop
check-ir-stated-calibration:
	@$(call ir_stated_grades,ir stated calibration,$(call ir_stated,/calibration,--signoff-model))

# the partition's cells at three times their power, and a missing power report, at one
# grade whose whole sign-off runs are in place
IR_CASE_GRADE ?= 1200
check-ir-stated-cases:
	@mkdir -p $(CASES_OUT)
	@test -f $(SIGNOFF_RUNS)/etb_hist$(grade_suffix_$(IR_CASE_GRADE))/power/instances.tsv \
	  || { echo "FAIL case ir_stated: $(SIGNOFF_RUNS)/etb_hist$(grade_suffix_$(IR_CASE_GRADE))/power/instances.tsv is missing"; exit 1; }
	@awk -f tests/cases/ir_stated_hot_cells.awk $(SIGNOFF_RUNS)/etb_hist$(grade_suffix_$(IR_CASE_GRADE))/power/instances.tsv \
	  > $(CASES_OUT)/ir_stated_hot_cells.tsv
	@$(call expect_fail,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-ir-stated CHECK_GRADES=$(IR_CASE_GRADE) \
	  IR_STATED_OUT=$(CASES_OUT)/ir_stated_hot IR_STATED_POWER="--power-report etb_hist $(CASES_OUT)/ir_stated_hot_cells.tsv",ir_stated,over its share)
	@$(call expect_fail,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-ir-stated CHECK_GRADES=$(IR_CASE_GRADE) \
	  IR_STATED_OUT=$(CASES_OUT)/ir_stated_missing IR_STATED_POWER="--power-report etb $(CASES_OUT)/no_such_instances.tsv",ir_stated_missing,no_such_instances.tsv is missing)

# an earlier layout of the top, such as its placement, judged under the sign-off
# command's model at the last whole run's power, against the top's share of the drop
IR_ESTIMATE_STAGE ?= 3_place
IR_ESTIMATE_LIMIT_PCT ?=
IR_ESTIMATE_SCALE ?=

.PHONY: check-ir-estimate check-ir-estimate-cases
check-ir-estimate:
	@$(call ir_stated_grades,ir estimate,$(call ir_stated,/estimate,--estimate etb $(BUILD)/etb/$(IR_ESTIMATE_STAGE).def \
	  $(if $(IR_ESTIMATE_LIMIT_PCT),--limit-pct $(IR_ESTIMATE_LIMIT_PCT)) $(if $(IR_ESTIMATE_SCALE),--scale-layer $(IR_ESTIMATE_SCALE))))

# the same layout against a tenth of the limit
check-ir-estimate-cases:
	@mkdir -p $(CASES_OUT)
	@$(call expect_fail,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-ir-estimate CHECK_GRADES=$(IR_CASE_GRADE) \
	  IR_STATED_OUT=$(CASES_OUT)/ir_estimate IR_ESTIMATE_LIMIT_PCT=0.2,ir_estimate,over 0.2%)

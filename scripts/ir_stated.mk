# the sign-off command adds power.macro_mw to a macro's Liberty power; this check
# takes each macro at its stated draw alone
IR_STATED_OUT ?= $(BUILD)/checks/ir_stated
IR_STATED_THREADS ?= 4
IR_STATED_OPENROAD ?= openroad -no_init -no_splash -threads $(IR_STATED_THREADS) -exit
IR_STATED_POWER ?=

# the specification's draws of enabled macros, and its split of the drop at full load
IR_STATED_MACRO_MW := fakeregfile_64x64=1.5 fakeram7_256x32=2.0 fakeram_256x64=3.0
IR_TOP_SHARE_PCT := 2.0
IR_PARTITION_SHARE_PCT := 0.4

IR_STATED_LEFS = $(TECH_LEF) $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)

ir_stated = $(PYTHON) scripts/ir_stated.py --top signoff/etb.toml --partition signoff/etb_hist.toml \
  --signoff-dir $(BUILD)/signoff --macro-mw $(IR_STATED_MACRO_MW) \
  --lef $(IR_STATED_LEFS) --liberty $(firstword $(TYPICAL_LIBS)) --rc $(PLATFORM_DIR)/setRC.tcl --flow flow \
  --tcl scripts/ir_stated.tcl --openroad "$(IR_STATED_OPENROAD)" $(IR_STATED_POWER)

.PHONY: check-ir-stated check-ir-stated-calibration check-ir-stated-cases

check-ir-stated:
	@$(ir_stated) --out $(IR_STATED_OUT) --scale $(IR_LOAD_SCALE) --limit-pct $(IR_LIMIT_PCT) \
	  --share-pct etb $(IR_TOP_SHARE_PCT) --share-pct etb_hist $(IR_PARTITION_SHARE_PCT)

# the same analysis with the sign-off command's power must give its own drop
check-ir-stated-calibration:
	@$(ir_stated) --out $(IR_STATED_OUT)/calibration --signoff-model

# the partition's cells at three times their power, and a missing power report
check-ir-stated-cases:
	@mkdir -p $(CASES_OUT)
	@awk -f tests/cases/ir_stated_hot_cells.awk $(BUILD)/signoff/etb_hist/power/instances.tsv > $(CASES_OUT)/ir_stated_hot_cells.tsv
	@$(call expect_fail,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-ir-stated \
	  IR_STATED_OUT=$(CASES_OUT)/ir_stated_hot IR_STATED_POWER="--power-report etb_hist $(CASES_OUT)/ir_stated_hot_cells.tsv",ir_stated,over its share)
	@$(call expect_fail,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-ir-stated \
	  IR_STATED_OUT=$(CASES_OUT)/ir_stated_missing IR_STATED_POWER="--power-report etb $(CASES_OUT)/no_such_instances.tsv",ir_stated_missing,instances.tsv is missing)

# an earlier layout of the top, such as its placement, judged under the sign-off
# command's model at the last whole run's power, against the locked limit
IR_ESTIMATE_STAGE ?= 3_place
IR_ESTIMATE_LIMIT_PCT ?= 2.0
IR_ESTIMATE_SCALE ?=

.PHONY: check-ir-estimate check-ir-estimate-cases
check-ir-estimate:
	@$(ir_stated) --out $(IR_STATED_OUT)/estimate --estimate etb $(BUILD)/etb/$(IR_ESTIMATE_STAGE).def \
	  --limit-pct $(IR_ESTIMATE_LIMIT_PCT) $(if $(IR_ESTIMATE_SCALE),--scale-layer $(IR_ESTIMATE_SCALE))

# the same layout against a tenth of the limit
check-ir-estimate-cases:
	@mkdir -p $(CASES_OUT)
	@$(call expect_fail,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-ir-estimate \
	  IR_STATED_OUT=$(CASES_OUT)/ir_estimate IR_ESTIMATE_LIMIT_PCT=0.2,ir_estimate,over 0.2%)

# Release 2.1's power measurements: the unit table of a release's final layout from the
# power check's own full-load activity, and the power of both levels after the clock
# tree, before routing, from a run of their netlists in the same window.
UNITS_OUT ?= $(BUILD)/units
UNITS_LEFS = $(CHECK_LEFS) $(foreach m,$(MACRO_NAMES),$(KIT_LEF)/$(m).lef)

# $(1) name, $(2) partition final, $(3) top final, $(4) the partition's abstract, $(5) the settings of its checks
define units_rule
.PHONY: power-units-$(1)
power-units-$(1): $(KIT_CELLS)
	@mkdir -p $(UNITS_OUT)/$(1)
	@$(derivative_make) check-power $(5) CHECK_GRADES=1400 POWER_OUT=$(UNITS_OUT)/$(1)/check > $(UNITS_OUT)/$(1)/check.log 2>&1; \
	  status=$$$$?; grep -E "^  |^(PASS|FAIL)" $(UNITS_OUT)/$(1)/check.log; [ $$$$status -eq 0 ] || exit 1
	@figure=$$$$(sed -n 's/^POWER workload \([0-9.]*\) mW standard cells.*/\1/p' $(UNITS_OUT)/$(1)/check/1400/workload.power.log); \
	  [ -n "$$$$figure" ] || { echo "FAIL power units $(1): no full-load figure from the power check"; exit 1; }; \
	  ETB_GRADE=1400 FLAT_TOP=etb FLAT_BLOCK=etb_hist FLAT_LIBS="$(call check_libs,TT)" \
	  FLAT_NETLISTS="$(2).v $(3).v" FLAT_SPEF="$(3).spef" FLAT_BLOCK_SPEF="$(2).spef" FLAT_SDC=constraints/etb.func.sdc \
	  $(PYTHON) scripts/power_units.py --power "$(PNR_CHECK) scripts/power_units.tcl" --out $(UNITS_OUT)/$(1) \
	    --activity $(UNITS_OUT)/$(1)/check/1400/workload.pins.saif --top etb --block etb_hist \
	    --netlist $(3).v --netlist $(2).v --lef $(UNITS_LEFS) $(4) --expect-mw $$$$figure
endef

$(eval $(call units_rule,1400,$(DERIVATIVE_HIST_FINAL),$(DERIVATIVE_TOP_FINAL),$(DERIVATIVE_HIST)/etb_hist.lef,$(DERIVATIVE_CHECK_SETTINGS)))

# power after the clock tree: $(1) name, $(2) partition build, $(3) top build, $(4) patched copies
PLACED_POWER_STAGE ?= 4_cts

define placed_power_rule
.PHONY: placed-power-$(1)
placed-power-$(1): $(KIT_CELLS)
	@ETB_GRADE=1400 POWER_LIBS="$(call check_libs,TT)" POWER_SDC=constraints/etb.func.sdc POWER_PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PYTHON) scripts/placed_power.py --out $(UNITS_OUT)/placed_$(1) --name "$(1) $(PLACED_POWER_STAGE)" --period-ns 0.714 \
	  --top etb --block etb_hist --top-db $(3)/$(PLACED_POWER_STAGE).odb --block-db $(2)/$(PLACED_POWER_STAGE).odb \
	  --netlister "$(PNR_CHECK) scripts/db_netlist.tcl" \
	  --rtl $(GATE_MODEL) $(MACRO_MODELS) $$(wildcard $(4)/rtl/etb*.sv) $(4)/tb/etb_model_pkg.sv $(4)/tb/etb_tb.sv tests/power_harness.sv \
	  --models $(MACRO_MODELS) $(KIT_CELLS) --bench $(4)/tb/etb_model_pkg.sv $(4)/tb/etb_tb.sv tests/power_harness.sv \
	  --rtl-sim "$(SIM_POWER_RTL)" --gate-sim "$(SIM_POWER_GATES)" --power "$(PNR_CHECK) scripts/placed_power.tcl"
endef

$(eval $(call placed_power_rule,1400,$(DERIVATIVE_HIST),$(DERIVATIVE_TOP),$(DERIVATIVE_TOP)))
$(eval $(call placed_power_rule,lp,$(LP_HIST),$(LP_TOP),$(LP_TOP)))

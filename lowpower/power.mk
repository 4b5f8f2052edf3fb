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

# Enables of every register bank in the full-load window: each level's RTL synthesized with
# a gate wherever synthesis can put one, the netlists run over the power check's window,
# and each gate's enable read. Release 2.1's run writes the list of banks that keep their
# multiplexers. $(1) name, $(2) partition sources, $(3) top sources, $(4) partition view,
# $(5) patched copies, $(6) list files to write
ENABLES_OUT ?= $(BUILD)/enables

define enables_rule
.PHONY: gate-enables-$(1)
gate-enables-$(1): $(KIT_CELLS)
	@mkdir -p $(ENABLES_OUT)/$(1)/etb_hist $(ENABLES_OUT)/$(1)/etb
	@for level in etb_hist etb; do \
	  if [ $$$$level = etb_hist ]; then sources="$(2)"; macros="$(KIT_LIB)/fakeregfile_64x64.lib"; \
	  else sources="$(3)"; macros="$(KIT_LIB)/fakeram7_256x32.lib $(KIT_LIB)/fakeram_256x64.lib $(4)"; fi; \
	  ETB_GRADE=1400 SYNTH_TOP=$$$$level SYNTH_OUT=$(ENABLES_OUT)/$(1)/$$$$level SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_CELL_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$$$$macros" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SOURCES="$$$$sources" \
	  SYNTH_CLOCK_GATE=$(word 1,$(etb_hist_LP_GATING)) SYNTH_GATING_MIN_BITS=1 SYNTH_GATING_MAX_BITS=$(word 3,$(etb_hist_LP_GATING)) \
	  SYNTH_GATING_EXCEPT= SYNTH_SDC=constraints/$$$$level.func.sdc SYNTH_SDC_DIR=/opt/signoff \
	  $(SYNTH_LP) > $(ENABLES_OUT)/$(1)/$$$$level/1_synth.log 2>&1 \
	    || { tail -5 $(ENABLES_OUT)/$(1)/$$$$level/1_synth.log; echo "FAIL gate enables $(1): no $$$$level netlist"; exit 1; }; \
	done
	@$(PYTHON) scripts/gate_enables.py --top etb --block etb_hist --out $(ENABLES_OUT)/$(1)/enables --title "$(1)" --period-ns 0.714 \
	  --netlist $(ENABLES_OUT)/$(1)/etb/1_synth.v --netlist $(ENABLES_OUT)/$(1)/etb_hist/1_synth.v \
	  --rtl $(GATE_MODEL) $(MACRO_MODELS) $$(wildcard $(5)/rtl/etb*.sv) $(5)/tb/etb_model_pkg.sv $(5)/tb/etb_tb.sv tests/power_harness.sv \
	  --gates $(MACRO_MODELS) $(KIT_CELLS) $(ENABLES_OUT)/$(1)/etb_hist/1_synth.v $(ENABLES_OUT)/$(1)/etb/1_synth.v \
	    $(5)/tb/etb_model_pkg.sv $(5)/tb/etb_tb.sv tests/power_harness.sv \
	  --rtl-sim "$(SIM_POWER_RTL)" --gate-sim "$(SIM_POWER_GATES)" $(6)
endef

$(eval $(call enables_rule,1400,$(HIST_SOURCES),$(DERIVATIVE_TOP_SOURCES),$(DERIVATIVE_HIST)/etb_hist.slow.lib,$(DERIVATIVE_TOP),))
$(eval $(call enables_rule,lp,$(LP_HIST_SOURCES),$(LP_TOP_SOURCES),$(DERIVATIVE_HIST)/etb_hist.slow.lib,$(LP_TOP),\
  --except-list etb_hist lowpower/gating_except_etb_hist.txt --except-list etb lowpower/gating_except_etb.txt))
gate-enables-lp: lowpower-sources
gate-enables-1400: derivative-sources

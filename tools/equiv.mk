EQUIV_OUT ?= $(BUILD)/equiv
EQUIV_STAGE ?= 3_place
EQUIV_BUDGET_S ?= 1200
PYTHON ?= python3 -B

# scan flops are held in functional mode, and the stitched scan outputs, which the
# RTL ties low, are taken off both sides
etb_hist_EQUIV_CLOCKS := clk
etb_hist_EQUIV_CONSTANTS := scan_en=0 scan_mode=0
etb_hist_EQUIV_REMOVED := scan_out

equiv_libs = $(SLOW_LIBS) $(foreach m,$($(1)_MACROS),$(KIT_LIB)/$(m).lib)

# $(1) block, $(2) netlist, $(3) run folder, $(4) expected exit, $(5) name in the result line,
# $(6) the RTL if not the level's own, $(7) the synthesis run's hints.
# The checker refuses paths through a symbolic link and inputs in its own folder, so it
# runs in the resolved folder with its inputs in in/.
define equiv_run
	@rm -rf $(3) && mkdir -p $(3)/in
	@$(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(call equiv_libs,$(1))) $(addprefix --remove-port ,$($(1)_EQUIV_REMOVED)) \
	  -o $(3)/in/ref.v --findings $(3)/ref.findings $(or $(6),$($(1)_SOURCES)) > $(3)/ref.log 2>&1 \
	  || { tail -5 $(3)/ref.log; echo "FAIL $(5): no reference from the RTL (see $(3)/ref.log)"; exit 1; }
	@$(PYTHON) tools/equiv_job.py --top $(1) --netlist $(2) --folder $(3) $(addprefix --lib ,$(call equiv_libs,$(1))) \
	  $(addprefix --clock ,$($(1)_EQUIV_CLOCKS)) $(addprefix --constant ,$($(1)_EQUIV_CONSTANTS)) \
	  $(addprefix --remove-port ,$($(1)_EQUIV_REMOVED)) --budget-s $(EQUIV_BUDGET_S) --threads $(THREADS) $(if $(7),--hints $(7))
	@folder=$$(realpath $(3)); \
	  ( cd $$folder && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 ); status=$$?; \
	  verdict=$$(grep -o "Verdict: .*" $$folder/run.log | tail -1); \
	  if [ $$status -eq $(4) ] && [ -n "$$verdict" ]; then \
	    echo "PASS $(5): $$verdict"; \
	  else \
	    echo "FAIL $(5): exit $$status where $(4) is expected: $${verdict:-no verdict} (see $$folder/run.log)"; exit 1; \
	  fi
endef

.PHONY: equiv-etb_hist equiv-case-etb_hist

equiv-etb_hist: $(BUILD)/etb_hist/$(EQUIV_STAGE).odb
	$(call equiv_run,etb_hist,$(BUILD)/etb_hist/$(EQUIV_STAGE).v,$(EQUIV_OUT)/etb_hist,0,equiv etb_hist $(EQUIV_STAGE))

# the same check on a copy with one gate's inputs exchanged, which it must refuse (exit 1)
equiv-case-etb_hist: $(BUILD)/etb_hist/$(EQUIV_STAGE).odb
	@mkdir -p $(EQUIV_OUT)/cases
	@$(PYTHON) tests/cases/swap_gate_input.py --netlist $(BUILD)/etb_hist/$(EQUIV_STAGE).v --out $(EQUIV_OUT)/cases/etb_hist.swapped.v
	$(call equiv_run,etb_hist,$(EQUIV_OUT)/cases/etb_hist.swapped.v,$(EQUIV_OUT)/cases/etb_hist,1,case equiv etb_hist)


# release 2.1's placed partition, whose inferred clock gates are proved as enables with the
# hints of its own synthesis run
.PHONY: equiv-etb_hist_lp equiv-case-etb_hist_lp

equiv-etb_hist_lp: $(LP_HIST)/$(EQUIV_STAGE).odb
	$(call equiv_run,etb_hist,$(LP_HIST)/$(EQUIV_STAGE).v,$(EQUIV_OUT)/etb_hist_lp,0,equiv etb_hist_lp $(EQUIV_STAGE),$(etb_hist_LP_SOURCES),$(LP_HIST)/$(SYNTH_LP_HINTS))

equiv-case-etb_hist_lp: $(LP_HIST)/$(EQUIV_STAGE).odb
	@mkdir -p $(EQUIV_OUT)/cases
	@$(PYTHON) tests/cases/swap_gate_input.py --netlist $(LP_HIST)/$(EQUIV_STAGE).v --out $(EQUIV_OUT)/cases/etb_hist_lp.swapped.v
	$(call equiv_run,etb_hist,$(EQUIV_OUT)/cases/etb_hist_lp.swapped.v,$(EQUIV_OUT)/cases/etb_hist_lp,1,case equiv etb_hist_lp,$(etb_hist_LP_SOURCES),$(LP_HIST)/$(SYNTH_LP_HINTS))

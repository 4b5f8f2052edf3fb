# release 2.1: synthesis with clock gates inferred from register enables, and the hints
# that the equivalence proof of its netlists takes
SYNTH_LP_SCRIPT := tools/synth_lp.tcl
SYNTH_LP = $(SYNTH_EXE) $(SYNTH_LP_SCRIPT)
SYNTH_LP_HINTS := hints

# the router's settings of each level for release 2.1; the top's are release 2.0's
etb_hist_LP_PNR_SETTINGS := tools/layout_hist_lp.tcl
etb_LP_PNR_SETTINGS := tools/layout_top_1400.tcl

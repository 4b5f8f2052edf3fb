# hand-off views of each level from its final database, named by corner as the
# integration notes give them. The kit has one set of extraction rules, so the three
# corners' parasitics are one extraction.
HANDOFF := $(BUILD)/handoff
handoff_corners := slow:ss typical:tt fast:ff

define handoff_rules
# each mode's constraints, written out at the slow corner with the reference register
# of every port budget named, so that they read without the sign-off helper
$(HANDOFF)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc $(BUILD)/$(1)/7_eco.v $(BUILD)/$(1)/7_eco.spef scripts/handoff_sdc.tcl $(call hard_views,$(1))
	@mkdir -p $$(dir $$@)
	@HANDOFF_TOP=$(1) HANDOFF_LIBS="$$(call corner_libs,$(1),SLOW,slow)" HANDOFF_NETLIST=$(BUILD)/$(1)/7_eco.v \
	  HANDOFF_SPEF=$(BUILD)/$(1)/7_eco.spef HANDOFF_SDC=$$< HANDOFF_OUT=$$@ \
	  $$(PNR) -log $(BUILD)/$(1)/handoff.$$*.log scripts/handoff_sdc.tcl > /dev/null 2>&1 \
	  || { grep -E "FAIL|ERROR|^Error" $(BUILD)/$(1)/handoff.$$*.log | tail -5; exit 1; }
	@test -s $$@

handoff-$(1): $(BUILD)/$(1)/$(1).gds abstract-$(1) $(BUILD)/$(1)/7_eco.v $(BUILD)/$(1)/7_eco.spef $(HANDOFF)/$(1)/$(1).func.sdc $(HANDOFF)/$(1)/$(1).shift.sdc
	@test "$$($(1)_VIEW_STAGE)" = 7_eco || { echo "handoff-$(1): the timing views come from $$($(1)_VIEW_STAGE), not 7_eco"; exit 1; }
	cp $(BUILD)/$(1)/$(1).gds $(BUILD)/$(1)/$(1).lef $(HANDOFF)/$(1)/
	cp $(BUILD)/$(1)/7_eco.v $(HANDOFF)/$(1)/$(1).v
	$$(foreach pair,$(handoff_corners),cp $(BUILD)/$(1)/$(1).$$(word 1,$$(subst :, ,$$(pair))).lib $(HANDOFF)/$(1)/$(1).$$(word 2,$$(subst :, ,$$(pair))).lib &&) true
	$$(foreach pair,$(handoff_corners),cp $(BUILD)/$(1)/7_eco.spef $(HANDOFF)/$(1)/$(1).$$(word 2,$$(subst :, ,$$(pair))).spef &&) true
endef
$(foreach b,$(BLOCKS),$(eval $(call handoff_rules,$(b))))

handoff: $(foreach b,$(BLOCKS),handoff-$(b))

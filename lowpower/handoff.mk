ifndef lowpower_handoff_read
lowpower_handoff_read := 1

# Release 2.1's views of both levels, at its one grade, into folders of their own with the
# file names of release 2.0's: the partition's from its ECO stage, the top's from its
# recovery stage. make handoff writes them beside every earlier release's.
lp_handoff_dir_etb_hist = $(LP_HIST)
lp_handoff_dir_etb = $(LP_TOP)
lp_handoff_final_etb_hist = $(LP_HIST_FINAL)
lp_handoff_final_etb = $(LP_TOP_FINAL)

# $(1) block, $(2) mode, $(3) grade, or nothing for a mode that takes none
define lp_handoff_sdc_rule
$(HANDOFF)/$(1)_1400_lp/$(1)$(if $(3),_$(3)).$(2).sdc: constraints/$(1).$(2).sdc $(lp_handoff_final_$(1)).v $(lp_handoff_final_$(1)).spef \
  scripts/handoff_sdc.tcl $(call lp_hard_views,$(1))
	@mkdir -p $$(dir $$@) $(HANDOFF)/logs
	@env $(if $(3),ETB_GRADE=$(3),-u ETB_GRADE) HANDOFF_GRADE=$(or $(3),$(LP_GRADE)) HANDOFF_TOP=$(1) \
	  HANDOFF_LIBS="$(call lp_corner_libs,$(1),SLOW,slow)" HANDOFF_NETLIST=$(lp_handoff_final_$(1)).v \
	  HANDOFF_SPEF=$(lp_handoff_final_$(1)).spef HANDOFF_SDC=$$< HANDOFF_OUT=$$@ \
	  $$(PNR) -log $(HANDOFF)/logs/$(1)_1400_lp.$$(notdir $$@).log scripts/handoff_sdc.tcl > /dev/null 2>&1 \
	  || { grep -E "FAIL|ERROR|^Error" $(HANDOFF)/logs/$(1)_1400_lp.$$(notdir $$@).log | tail -5; exit 1; }
	@grep "^PASS" $(HANDOFF)/logs/$(1)_1400_lp.$$(notdir $$@).log
	@test -s $$@
endef

define lp_handoff_rules
.PHONY: handoff-$(1)_1400_lp
handoff-$(1)_1400_lp: $(lp_handoff_dir_$(1))/$(1).gds $(lp_handoff_dir_$(1))/$(1).lef \
  $(foreach c,$(VIEW_CORNERS),$(lp_handoff_dir_$(1))/$(1).$(c).lib) $(lp_handoff_final_$(1)).v $(lp_handoff_final_$(1)).spef \
  $(HANDOFF)/$(1)_1400_lp/$(1)_$(LP_GRADE).func.sdc $(HANDOFF)/$(1)_1400_lp/$(1).shift.sdc
	cp $(lp_handoff_dir_$(1))/$(1).gds $(lp_handoff_dir_$(1))/$(1).lef $(HANDOFF)/$(1)_1400_lp/
	cp $(lp_handoff_final_$(1)).v $(HANDOFF)/$(1)_1400_lp/$(1).v
	$(foreach pair,$(handoff_corners),cp $(lp_handoff_dir_$(1))/$(1).$(word 1,$(subst :, ,$(pair))).lib $(HANDOFF)/$(1)_1400_lp/$(1).$(word 2,$(subst :, ,$(pair))).lib &&) true
	$(foreach pair,$(handoff_corners),cp $(lp_handoff_final_$(1)).spef $(HANDOFF)/$(1)_1400_lp/$(1).$(word 2,$(subst :, ,$(pair))).spef &&) true
endef
$(foreach b,$(BLOCKS),$(eval $(call lp_handoff_sdc_rule,$(b),func,$(LP_GRADE))))
$(foreach b,$(BLOCKS),$(eval $(call lp_handoff_sdc_rule,$(b),shift,)))
$(foreach b,$(BLOCKS),$(eval $(call lp_handoff_rules,$(b))))

handoff: $(foreach b,$(BLOCKS),handoff-$(b)_1400_lp)

endif

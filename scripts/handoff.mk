include scripts/grades.mk

# hand-off views of each level from its final database, named by corner as the
# integration notes give them. The kit has one set of extraction rules, so the three
# corners' parasitics are one extraction. The functional constraints come once for each
# speed grade (NAME.func.sdc at 1.2 GHz, NAME_1300.func.sdc at 1.3 GHz), and the shift
# mode's once, since they take no grade.
HANDOFF := $(BUILD)/handoff

# the final database of each level: release 1.3's spare partition on release 1.1's, and
# release 1.4's metal-only top on release 1.3's spare top
handoff_dir_etb_hist := $(BUILD)/etb_hist_spare
handoff_stage_etb_hist := 8_spare
handoff_dir_etb := $(BUILD)/etb_metal
handoff_stage_etb := 10_metal
handoff_views = $(handoff_dir_$(1))/$(1).lef $(foreach c,$(VIEW_CORNERS),$(handoff_dir_$(1))/$(1).$(c).lib)
handoff_final = $(handoff_dir_$(1))/$(handoff_stage_$(1))
handoff_corners := slow:ss typical:tt fast:ff
handoff_func_sdcs = $(foreach g,$(GRADES),$(HANDOFF)/$(1)/$(1)$(grade_suffix_$(g)).func.sdc)

# one mode's constraints, written out at the slow corner with the reference register of
# every port budget named, so that they read without the sign-off helper: $(1) block,
# $(2) mode, $(3) grade, or nothing for a mode that takes none
define handoff_sdc_rule
$(HANDOFF)/$(1)/$(1)$(if $(3),$(grade_suffix_$(3))).$(2).sdc: constraints/$(1).$(2).sdc $(call handoff_final,$(1)).v $(call handoff_final,$(1)).spef scripts/handoff_sdc.tcl $(call hard_views,$(1))
	@mkdir -p $$(dir $$@) $(HANDOFF)/logs
	@env $(if $(3),ETB_GRADE=$(3),-u ETB_GRADE) HANDOFF_GRADE=$(or $(3),$(GRADES_LABEL)) HANDOFF_TOP=$(1) \
	  HANDOFF_LIBS="$$(call corner_libs,$(1),SLOW,slow)" HANDOFF_NETLIST=$(call handoff_final,$(1)).v \
	  HANDOFF_SPEF=$(call handoff_final,$(1)).spef HANDOFF_SDC=$$< HANDOFF_OUT=$$@ \
	  $$(PNR) -log $(HANDOFF)/logs/$$(notdir $$@).log scripts/handoff_sdc.tcl > /dev/null 2>&1 \
	  || { grep -E "FAIL|ERROR|^Error" $(HANDOFF)/logs/$$(notdir $$@).log | tail -5; exit 1; }
	@grep "^PASS" $(HANDOFF)/logs/$$(notdir $$@).log
	@test -s $$@
endef

define handoff_rules
handoff-$(1): $(handoff_dir_$(1))/$(1).gds $(call handoff_views,$(1)) $(call handoff_final,$(1)).v $(call handoff_final,$(1)).spef $(call handoff_func_sdcs,$(1)) $(HANDOFF)/$(1)/$(1).shift.sdc
	cp $(handoff_dir_$(1))/$(1).gds $(handoff_dir_$(1))/$(1).lef $(HANDOFF)/$(1)/
	cp $(call handoff_final,$(1)).v $(HANDOFF)/$(1)/$(1).v
	$$(foreach pair,$(handoff_corners),cp $(handoff_dir_$(1))/$(1).$$(word 1,$$(subst :, ,$$(pair))).lib $(HANDOFF)/$(1)/$(1).$$(word 2,$$(subst :, ,$$(pair))).lib &&) true
	$$(foreach pair,$(handoff_corners),cp $(call handoff_final,$(1)).spef $(HANDOFF)/$(1)/$(1).$$(word 2,$$(subst :, ,$$(pair))).spef &&) true
endef
$(foreach b,$(BLOCKS),$(foreach g,$(GRADES),$(eval $(call handoff_sdc_rule,$(b),func,$(g)))))
$(foreach b,$(BLOCKS),$(eval $(call handoff_sdc_rule,$(b),shift,)))
$(foreach b,$(BLOCKS),$(eval $(call handoff_rules,$(b))))

# Release 2.0's views of both levels, at its one grade, into a folder of their own with the
# same file names. Its build folders and final databases are set in derivative/, which make
# reads after this file, so the prerequisites below are expanded a second time.
.SECONDEXPANSION:
handoff_1400_dir_etb_hist = $(DERIVATIVE_HIST)
handoff_1400_dir_etb = $(DERIVATIVE_TOP)
handoff_1400_final_etb_hist = $(DERIVATIVE_HIST_FINAL)
handoff_1400_final_etb = $(DERIVATIVE_TOP_FINAL)

# $(1) block, $(2) mode, $(3) grade, or nothing for a mode that takes none
define handoff_1400_sdc_rule
$(HANDOFF)/$(1)_1400/$(1)$(if $(3),_$(3)).$(2).sdc: constraints/$(1).$(2).sdc $$$$(handoff_1400_final_$(1)).v $$$$(handoff_1400_final_$(1)).spef \
  scripts/handoff_sdc.tcl $$$$(call derivative_hard_views,$(1))
	@mkdir -p $$(dir $$@) $(HANDOFF)/logs
	@env $(if $(3),ETB_GRADE=$(3),-u ETB_GRADE) HANDOFF_GRADE=$(or $(3),1400) HANDOFF_TOP=$(1) \
	  HANDOFF_LIBS="$$(call derivative_corner_libs,$(1),SLOW,slow)" HANDOFF_NETLIST=$$(handoff_1400_final_$(1)).v \
	  HANDOFF_SPEF=$$(handoff_1400_final_$(1)).spef HANDOFF_SDC=$$< HANDOFF_OUT=$$@ \
	  $$(PNR) -log $(HANDOFF)/logs/$(1)_1400.$$(notdir $$@).log scripts/handoff_sdc.tcl > /dev/null 2>&1 \
	  || { grep -E "FAIL|ERROR|^Error" $(HANDOFF)/logs/$(1)_1400.$$(notdir $$@).log | tail -5; exit 1; }
	@grep "^PASS" $(HANDOFF)/logs/$(1)_1400.$$(notdir $$@).log
	@test -s $$@
endef

define handoff_1400_rules
.PHONY: handoff-$(1)_1400
handoff-$(1)_1400: $$$$(handoff_1400_dir_$(1))/$(1).gds $$$$(handoff_1400_dir_$(1))/$(1).lef \
  $(foreach c,$(VIEW_CORNERS),$$$$(handoff_1400_dir_$(1))/$(1).$(c).lib) $$$$(handoff_1400_final_$(1)).v $$$$(handoff_1400_final_$(1)).spef \
  $(HANDOFF)/$(1)_1400/$(1)_1400.func.sdc $(HANDOFF)/$(1)_1400/$(1).shift.sdc
	cp $$(handoff_1400_dir_$(1))/$(1).gds $$(handoff_1400_dir_$(1))/$(1).lef $(HANDOFF)/$(1)_1400/
	cp $$(handoff_1400_final_$(1)).v $(HANDOFF)/$(1)_1400/$(1).v
	$$(foreach pair,$(handoff_corners),cp $$(handoff_1400_dir_$(1))/$(1).$$(word 1,$$(subst :, ,$$(pair))).lib $(HANDOFF)/$(1)_1400/$(1).$$(word 2,$$(subst :, ,$$(pair))).lib &&) true
	$$(foreach pair,$(handoff_corners),cp $$(handoff_1400_final_$(1)).spef $(HANDOFF)/$(1)_1400/$(1).$$(word 2,$$(subst :, ,$$(pair))).spef &&) true
endef
$(foreach b,$(BLOCKS),$(eval $(call handoff_1400_sdc_rule,$(b),func,1400)))
$(foreach b,$(BLOCKS),$(eval $(call handoff_1400_sdc_rule,$(b),shift,)))
$(foreach b,$(BLOCKS),$(eval $(call handoff_1400_rules,$(b))))

handoff: $(foreach b,$(BLOCKS),handoff-$(b) handoff-$(b)_1400)

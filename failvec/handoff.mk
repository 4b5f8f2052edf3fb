# the tops of releases 1.5 and 2.2, each into a folder of its own with the file names of
# the release that it mends; each die keeps its partition's views (etb_hist and
# etb_hist_1400_lp). make handoff writes them beside every earlier release's.
$(eval $(call spare_views,etb,$(FAILVEC_METAL),$(FAILVEC_METAL_STAGE)))

$(FAILVEC_LP)/etb.%.lib: $(FAILVEC_LP_FINAL).odb $(FAILVEC_LP_FINAL).spef spare/views.tcl constraints/etb.func.sdc $(LP_COMMON)
	@echo "etb 1400 failvec: $* view"
	@$(call lp_env,etb) FLOW_BUILD=$(FAILVEC_LP) FLOW_VIEW_STAGE=$(FAILVEC_LP_STAGE) FLOW_VIEW_CORNER=$* \
	  $(PNR) -log $(FAILVEC_LP)/views.$*.log spare/views.tcl > /dev/null 2>&1 \
	  || { grep -E "ERROR|FAIL|^Error" $(FAILVEC_LP)/views.$*.log | tail -20; exit 1; }
	@test -s $@

$(FAILVEC_LP)/etb.lef: $(FAILVEC_LP)/etb.slow.lib
	@test -s $@

# one mode's constraints at the slow corner, as for the released tops: $(1) folder,
# $(2) final database, $(3) mode, $(4) grade or nothing, $(5) grade of a mode that takes
# none, $(6) slow Liberty, $(7) partition views, $(8) file name's grade suffix
define failvec_handoff_sdc
$(HANDOFF)/$(1)/etb$(8).$(3).sdc: constraints/etb.$(3).sdc $(2).v $(2).spef scripts/handoff_sdc.tcl $(7)
	@mkdir -p $$(dir $$@) $(HANDOFF)/logs
	@env $(if $(4),ETB_GRADE=$(4),-u ETB_GRADE) HANDOFF_GRADE=$(or $(4),$(5)) HANDOFF_TOP=etb \
	  HANDOFF_LIBS="$(6)" HANDOFF_NETLIST=$(2).v HANDOFF_SPEF=$(2).spef HANDOFF_SDC=$$< HANDOFF_OUT=$$@ \
	  $$(PNR) -log $(HANDOFF)/logs/$(1).$$(notdir $$@).log scripts/handoff_sdc.tcl > /dev/null 2>&1 \
	  || { grep -E "FAIL|ERROR|^Error" $(HANDOFF)/logs/$(1).$$(notdir $$@).log | tail -5; exit 1; }
	@grep "^PASS" $(HANDOFF)/logs/$(1).$$(notdir $$@).log
	@test -s $$@
endef
$(foreach g,$(GRADES),$(eval $(call failvec_handoff_sdc,etb_failvec,$(FAILVEC_METAL_FINAL),func,$(g),,$(call corner_libs,etb,SLOW,slow),$(call hard_views,etb),$(grade_suffix_$(g)))))
$(eval $(call failvec_handoff_sdc,etb_failvec,$(FAILVEC_METAL_FINAL),shift,,$(GRADES_LABEL),$(call corner_libs,etb,SLOW,slow),$(call hard_views,etb),))
$(eval $(call failvec_handoff_sdc,etb_1400_failvec,$(FAILVEC_LP_FINAL),func,$(LP_GRADE),,$(call lp_corner_libs,etb,SLOW,slow),$(call lp_hard_views,etb),_$(LP_GRADE)))
$(eval $(call failvec_handoff_sdc,etb_1400_failvec,$(FAILVEC_LP_FINAL),shift,,$(LP_GRADE),$(call lp_corner_libs,etb,SLOW,slow),$(call lp_hard_views,etb),))

# $(1) folder, $(2) build folder, $(3) final database, $(4) constraint files
define failvec_handoff_rules
.PHONY: handoff-$(1)
handoff-$(1): $(2)/etb.gds $(2)/etb.lef $(foreach c,$(VIEW_CORNERS),$(2)/etb.$(c).lib) $(3).v $(3).spef $(4)
	cp $(2)/etb.gds $(2)/etb.lef $(HANDOFF)/$(1)/
	cp $(3).v $(HANDOFF)/$(1)/etb.v
	$(foreach pair,$(handoff_corners),cp $(2)/etb.$(word 1,$(subst :, ,$(pair))).lib $(HANDOFF)/$(1)/etb.$(word 2,$(subst :, ,$(pair))).lib &&) true
	$(foreach pair,$(handoff_corners),cp $(3).spef $(HANDOFF)/$(1)/etb.$(word 2,$(subst :, ,$(pair))).spef &&) true
endef
$(eval $(call failvec_handoff_rules,etb_failvec,$(FAILVEC_METAL),$(FAILVEC_METAL_FINAL),$(foreach g,$(GRADES),$(HANDOFF)/etb_failvec/etb$(grade_suffix_$(g)).func.sdc) $(HANDOFF)/etb_failvec/etb.shift.sdc))
$(eval $(call failvec_handoff_rules,etb_1400_failvec,$(FAILVEC_LP),$(FAILVEC_LP_FINAL),$(HANDOFF)/etb_1400_failvec/etb_$(LP_GRADE).func.sdc $(HANDOFF)/etb_1400_failvec/etb.shift.sdc))

handoff: handoff-etb_failvec handoff-etb_1400_failvec

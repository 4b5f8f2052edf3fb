# release 2.1: the 1.4 GHz die with its standard-cell power recovered, release 2.0's
# function, outline and pins laid out anew at 0.714 ns. Release 2.0's files stay as they
# are; this release's patches, stage and clock scripts live in lowpower/, which links
# to release 2.0's stages that serve unchanged.
include tools/lowpower.mk

LP_GRADE := 1400
LP_HIST := $(BUILD)/etb_hist_1400_lp
LP_TOP := $(BUILD)/etb_1400_lp
lp_build_etb_hist := $(LP_HIST)
lp_build_etb := $(LP_TOP)

# release 2.0's patched copies, then this release's patches on both levels' RTL
LP_RTL_PATCHES := $(sort $(wildcard lowpower/rtl_*.patch))
LP_TB_PATCHES := $(wildcard lowpower/etb_tb.patch)
LP_PATCHED_RTL = $(sort $(DERIVATIVE_PATCHED_RTL) $(foreach patch,$(LP_RTL_PATCHES),$(shell sed -n 's|^+++ b/rtl/||p' $(patch))))
lp_copy = $(foreach f,$(1),$(if $(filter $(notdir $(f)),$(LP_PATCHED_RTL)),$(LP_TOP)/rtl/$(notdir $(f)),$(f)))
LP_HIST_SOURCES = $(call lp_copy,$(HIST_SOURCES))
LP_TOP_SOURCES = $(call lp_copy,$(TOP_SOURCES))

$(LP_TOP)/sources.sum: $(DERIVATIVE_TOP)/sources.sum $(LP_RTL_PATCHES) $(LP_TB_PATCHES) FORCE
	$(call refresh_stamp,sources)

$(LP_TOP)/rtl/etb.sv $(LP_TOP)/tb/etb_tb.sv: $(LP_TOP)/sources.sum $(DERIVATIVE_TOP)/rtl/etb_reset.sv
	@rm -rf $(LP_TOP)/rtl $(LP_TOP)/tb
	@mkdir -p $(LP_TOP)
	@cp -r $(DERIVATIVE_TOP)/rtl $(LP_TOP)/rtl
	@cp -r $(DERIVATIVE_TOP)/tb $(LP_TOP)/tb
	@for patch in $(LP_RTL_PATCHES) $(LP_TB_PATCHES); do patch -s -p1 -d $(LP_TOP) < $$patch || exit 1; done
	@touch $(LP_TOP)/rtl/etb.sv $(LP_TOP)/tb/etb_tb.sv

$(filter-out $(LP_TOP)/rtl/etb.sv,$(addprefix $(LP_TOP)/rtl/,$(LP_PATCHED_RTL))): $(LP_TOP)/rtl/etb.sv
	@test -s $@

.PHONY: lowpower-sources
lowpower-sources: $(LP_TOP)/rtl/etb.sv $(LP_TOP)/tb/etb_tb.sv

etb_hist_LP_SOURCES = $(LP_HIST_SOURCES)
etb_LP_SOURCES = $(LP_TOP_SOURCES)
etb_hist_LP_INPUTS = $(LP_TOP)/sources.sum $(LP_TOP)/rtl/etb.sv $(HIST_SOURCES)
etb_LP_INPUTS = $(LP_TOP)/sources.sum $(LP_TOP)/rtl/etb.sv $(TOP_SOURCES)

# Port registers keep their multiplexers, and so do banks whose enable is low in too few
# cycles of full load to repay a gate; that list comes from the measured enables (make
# gate-enables). A level's gate, least and most bits a gate, or none.
etb_hist_LP_GATING := ICGx1_ASAP7_75t_R 4 64
etb_LP_GATING :=
etb_hist_LP_GATING_EXCEPT := lowpower/gating_ports_etb_hist.txt $(wildcard lowpower/gating_except_etb_hist.txt)
etb_LP_GATING_EXCEPT := lowpower/gating_ports_etb.txt $(wildcard lowpower/gating_except_etb.txt)
lp_gating_env = SYNTH_CLOCK_GATE="$(word 1,$($(1)_LP_GATING))" SYNTH_GATING_MIN_BITS="$(word 2,$($(1)_LP_GATING))" \
  SYNTH_GATING_MAX_BITS="$(word 3,$($(1)_LP_GATING))" SYNTH_GATING_EXCEPT="$($(1)_LP_GATING_EXCEPT)"

# the final database of each level, which sign-off, the project's checks and the
# hand-off read
LP_HIST_STAGE := 7_eco
LP_TOP_STAGE := 8_recover
LP_HIST_FINAL = $(LP_HIST)/$(LP_HIST_STAGE)
LP_TOP_FINAL = $(LP_TOP)/$(LP_TOP_STAGE)

# the top reads the partition's views from its final stage; 3_place lets it start early
LP_HIST_VIEW_STAGE ?= $(LP_HIST_STAGE)
lp_view_stage_etb_hist = $(LP_HIST_VIEW_STAGE)
lp_view_stage_etb = $(LP_TOP_STAGE)
lp_final_etb_hist = $(LP_HIST_STAGE)
lp_final_etb = $(LP_TOP_STAGE)

lp_hard_views = $(foreach h,$($(1)_HARD),$(lp_build_$(h))/$(h).lef \
  $(foreach c,slow typical fast,$(lp_build_$(h))/$(h).$(c).lib))
lp_corner_libs = $($(2)_LIBS) $(foreach m,$($(1)_MACROS),$(KIT_LIB)/$(m).lib) \
  $(foreach h,$($(1)_HARD),$(lp_build_$(h))/$(h).$(3).lib)

lp_env = ETB_GRADE=$(LP_GRADE) FLOW_BLOCK=$(1) FLOW_BUILD=$(lp_build_$(1)) FLOW_DIR=lowpower \
  FLOW_SDC="constraints/$(1).func.sdc" FLOW_PIN_REFERENCE=$($(1)_PIN_REFERENCE) \
  FLOW_TECH_LEF="$(TECH_LEF)" FLOW_CELL_LEFS="$(CELL_LEFS)" \
  FLOW_MACRO_LEFS="$(foreach m,$($(1)_MACROS),$(KIT_LEF)/$(m).lef) $(foreach h,$($(1)_HARD),$(lp_build_$(h))/$(h).lef)" \
  FLOW_SLOW_LIBS="$(call lp_corner_libs,$(1),SLOW,slow)" \
  FLOW_TYPICAL_LIBS="$(call lp_corner_libs,$(1),TYPICAL,typical)" \
  FLOW_FAST_LIBS="$(call lp_corner_libs,$(1),FAST,fast)" \
  FLOW_PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DONT_USE="$(DONT_USE)" FLOW_TOOL_SETTINGS="$($(1)_LP_PNR_SETTINGS)"

LP_COMMON := $(DERIVATIVE_COMMON) lowpower/lib/common.tcl lowpower/lib/checks.tcl
lp_setup = lowpower/$(1)/setup.tcl derivative/$(1)/setup.tcl flow/$(1)/setup.tcl

# one layout stage: $(1) level, $(2) stage, $(3) database it starts from, $(4) further inputs
define lp_stage
$(lp_build_$(1))/$(2).sum: $(3) constraints/$(1).func.sdc $(call lp_setup,$(1)) $(LP_COMMON) lowpower/lib/$(2).tcl \
  tools/tools.mk tools/lowpower.mk flow/platform.mk $($(1)_LP_PNR_SETTINGS) $(call lp_hard_views,$(1)) $(4) FORCE
	$$(call refresh_stamp,$(VT_TAGS) $(THREADS) $(LP_GRADE))

$(lp_build_$(1))/$(2).odb: $(lp_build_$(1))/$(2).sum
	@echo "$(1) 1400 lp: $(2)"
	@$(call lp_env,$(1)) $(PNR) -log $(lp_build_$(1))/$(2).log lowpower/lib/$(2).tcl > /dev/null 2>&1 \
	  || { grep -E "ERROR|FAIL|^Error" $(lp_build_$(1))/$(2).log | tail -20; exit 1; }
	@test -s $$@
endef

define lp_rules
$(lp_build_$(1))/1_synth.sum: $$($(1)_LP_INPUTS) $$($(1)_LP_SOURCES) constraints/$(1).func.sdc $(SYNTH_LP_SCRIPT) \
  tools/tools.mk tools/lowpower.mk flow/platform.mk $($(1)_LP_GATING_EXCEPT) \
  $(foreach h,$($(1)_HARD),$(lp_build_$(h))/$(h).slow.lib) FORCE
	$$(call refresh_stamp,$(VT_TAGS) $(DONT_USE) $(SYNTH_EFFORT) $(LP_GRADE) $($(1)_LP_GATING) $$($(1)_LP_SOURCES))

$(lp_build_$(1))/1_synth.v: $(lp_build_$(1))/1_synth.sum
	@echo "$(1) 1400 lp: 1_synth"
	@rm -rf $(lp_build_$(1))/$(SYNTH_LP_HINTS) $(lp_build_$(1))/stages
	@ETB_GRADE=$(LP_GRADE) SYNTH_TOP=$(1) SYNTH_OUT=$(lp_build_$(1)) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_CELL_LIBS="$(SLOW_LIBS)" \
	SYNTH_MACRO_LIBS="$(foreach m,$($(1)_MACROS),$(KIT_LIB)/$(m).lib) $(foreach h,$($(1)_HARD),$(lp_build_$(h))/$(h).slow.lib)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SOURCES="$$($(1)_LP_SOURCES)" $(call lp_gating_env,$(1)) \
	SYNTH_SDC=constraints/$(1).func.sdc SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_LP) > $(lp_build_$(1))/1_synth.log 2>&1 || { tail -20 $(lp_build_$(1))/1_synth.log; exit 1; }
	@test -s $$@

$(call lp_stage,$(1),2_floorplan,$(lp_build_$(1))/1_synth.v,$($(1)_PIN_REFERENCE) derivative/$(1)/floorplan.tcl \
  $(wildcard flow/$(1)/floorplan.tcl) derivative/lib/pins.tcl derivative/lib/reference_abstract.tcl lowpower/lib/scan_swap.tcl \
  flow/lib/scan_swap.tcl derivative/lib/grid.tcl flow/lib/grid.tcl)
$(call lp_stage,$(1),3_place,$(lp_build_$(1))/2_floorplan.odb,derivative/lib/spares.tcl derivative/lib/scan_stitch.tcl spare/plan_groups.py)
$(call lp_stage,$(1),4_cts,$(lp_build_$(1))/3_place.odb,lowpower/$(1)/clock.tcl lowpower/lib/gate_sizes.tcl)
$(call lp_stage,$(1),5_route,$(lp_build_$(1))/4_cts.odb,)
$(call lp_stage,$(1),6_finish,$(lp_build_$(1))/5_route.odb,)
$(call lp_stage,$(1),7_eco,$(lp_build_$(1))/6_finish.odb,lowpower/$(1)/eco.tcl $(wildcard lowpower/$(1)/rowbus_sizes.tcl) $(wildcard lowpower/$(1)/port_clocks.tcl) $(wildcard derivative/$(1)/port_clocks.tcl))

$(lp_build_$(1))/3_place.def $(lp_build_$(1))/3_place.v: $(lp_build_$(1))/3_place.odb
	@test -s $$@

$(lp_build_$(1))/7_eco.def $(lp_build_$(1))/7_eco.v $(lp_build_$(1))/7_eco.spef: $(lp_build_$(1))/7_eco.odb
	@test -s $$@

$(lp_build_$(1))/$(1).gds: $(lp_build_$(1))/$(lp_final_$(1)).def flow/lib/stream_gds.py \
  $(foreach h,$($(1)_HARD),$(lp_build_$(h))/$(h).gds $(lp_build_$(h))/$(h).lef)
	@echo "$(1) 1400 lp: gds"
	@$(KLAYOUT) -zz -r flow/lib/stream_gds.py -rd def_file=$(lp_build_$(1))/$(lp_final_$(1)).def -rd out_file=$$@ -rd top=$(1) \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty_cells='$(GDS_EMPTY_CELLS)' \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(foreach m,$($(1)_MACROS),$(KIT_LEF)/$(m).lef) $(foreach h,$($(1)_HARD),$(abspath $(lp_build_$(h))/$(h).lef))" \
	  -rd kit_gds="$(CELL_GDS)" -rd hard_gds="$(foreach h,$($(1)_HARD),$(lp_build_$(h))/$(h).gds)" \
	  > $(lp_build_$(1))/gds.log 2>&1 || { tail -20 $(lp_build_$(1))/gds.log; exit 1; }
	@test -s $$@

# views, one corner a session
$(lp_build_$(1))/views.sum: $(lp_build_$(1))/$$(lp_view_stage_$(1)).odb lowpower/lib/abstract.tcl \
  $(LP_COMMON) constraints/$(1).func.sdc FORCE
	$$(call refresh_stamp,$$(lp_view_stage_$(1)) $(LP_GRADE))

$(lp_build_$(1))/$(1).%.lib: $(lp_build_$(1))/views.sum
	@echo "$(1) 1400 lp: $$* view from $$(lp_view_stage_$(1))"
	@$$(call lp_env,$(1)) FLOW_VIEW_STAGE=$$(lp_view_stage_$(1)) FLOW_VIEW_CORNER=$$* \
	  $$(PNR) -log $(lp_build_$(1))/abstract.$$*.log lowpower/lib/abstract.tcl > /dev/null 2>&1 \
	  || { grep -E "ERROR|FAIL|^Error" $(lp_build_$(1))/abstract.$$*.log | tail -20; exit 1; }
	@test -s $$@

$(lp_build_$(1))/$(1).lef: $(lp_build_$(1))/$(1).slow.lib
	@test -s $$@

.PHONY: synth-$(1)_lp floorplan-$(1)_lp place-$(1)_lp cts-$(1)_lp route-$(1)_lp finish-$(1)_lp \
  eco-$(1)_lp gds-$(1)_lp abstract-$(1)_lp
synth-$(1)_lp: $(lp_build_$(1))/1_synth.v
floorplan-$(1)_lp: $(lp_build_$(1))/2_floorplan.odb
place-$(1)_lp: $(lp_build_$(1))/3_place.odb
cts-$(1)_lp: $(lp_build_$(1))/4_cts.odb
route-$(1)_lp: $(lp_build_$(1))/5_route.odb
finish-$(1)_lp: $(lp_build_$(1))/6_finish.odb
eco-$(1)_lp: $(lp_build_$(1))/7_eco.odb
gds-$(1)_lp: $(lp_build_$(1))/$(1).gds
abstract-$(1)_lp: $(lp_build_$(1))/$(1).lef $(foreach c,$(VIEW_CORNERS),$(lp_build_$(1))/$(1).$(c).lib)
endef
$(foreach b,$(BLOCKS),$(eval $(call lp_rules,$(b))))

# both levels of release 2.1 to GDS, with their views, for sign-off
.PHONY: lowpower-layouts
lowpower-layouts: gds-etb_hist_lp abstract-etb_hist_lp gds-etb_lp abstract-etb_lp synth-etb_lp lowpower-sources

# a script of one's own on a level's settings, such as a report on a saved stage
LP_SCRIPT ?=
.PHONY: lp-script-etb_hist lp-script-etb
lp-script-etb_hist lp-script-etb: lp-script-%:
	@test -n "$(LP_SCRIPT)" || { echo "FAIL lp-script-$*: no LP_SCRIPT given"; exit 1; }
	@$(call lp_env,$*) $(PNR) $(LP_SCRIPT)

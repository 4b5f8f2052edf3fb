SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
RTL_DIR ?= rtl

include tools/tools.mk
include flow/platform.mk

BLOCKS := etb_hist etb

# sources by level; the top reads the partition as a hardened cell
HIST_SOURCES = $(wildcard $(RTL_DIR)/etb_hist*.sv) rtl/etb_regfile_64x64.sv rtl/etb_clock_gate.sv rtl/etb_sync.sv
TOP_SOURCES = $(filter-out $(wildcard $(RTL_DIR)/etb_hist*.sv),$(wildcard $(RTL_DIR)/etb*.sv))

etb_hist_SOURCES = $(HIST_SOURCES)
etb_hist_MACROS := fakeregfile_64x64
etb_hist_HARD :=
etb_SOURCES = $(TOP_SOURCES)
etb_MACROS := fakeram7_256x32 fakeram_256x64
etb_HARD := etb_hist

# cell, macro and partition views of one corner; the kit's macros have one view for all
corner_libs = $($(2)_LIBS) $(foreach m,$($(1)_MACROS),$(KIT_LIB)/$(m).lib) $(foreach h,$($(1)_HARD),$(BUILD)/$(h)/$(h).$(3).lib)

# a hardened block's views, which every layout stage of its parent reads
hard_views = $(foreach h,$($(1)_HARD),$(BUILD)/$(h)/$(h).lef $(foreach c,slow typical fast,$(BUILD)/$(h)/$(h).$(c).lib))

# the layout is implemented at the 1.3 GHz grade and signed off at both
LAYOUT_GRADE ?= 1300

# settings that every stage of a block reads
block_env = ETB_GRADE=$(LAYOUT_GRADE) FLOW_BLOCK=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_DIR=flow \
  FLOW_SDC="constraints/$(1).func.sdc" \
  FLOW_TECH_LEF="$(TECH_LEF)" FLOW_CELL_LEFS="$(CELL_LEFS)" \
  FLOW_MACRO_LEFS="$(foreach m,$($(1)_MACROS),$(KIT_LEF)/$(m).lef) $(foreach h,$($(1)_HARD),$(BUILD)/$(h)/$(h).lef)" \
  FLOW_SLOW_LIBS="$(call corner_libs,$(1),SLOW,slow)" \
  FLOW_TYPICAL_LIBS="$(call corner_libs,$(1),TYPICAL,typical)" \
  FLOW_FAST_LIBS="$(call corner_libs,$(1),FAST,fast)" \
  FLOW_PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DONT_USE="$(DONT_USE)" FLOW_TOOL_SETTINGS="$($(1)_PNR_SETTINGS)"

# content stamps: a stage reruns when the content of its inputs changes, not their dates
define refresh_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^) | sed 's/  .*\// /'; echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

FORCE:
.PHONY: FORCE all ci ci-flow clean bumps handoff signoff $(foreach b,$(BLOCKS),handoff-$(b)) $(foreach b,$(BLOCKS),synth-$(b) floorplan-$(b) place-$(b) cts-$(b) route-$(b) finish-$(b) eco-$(b) gds-$(b) check-$(b)) $(foreach b,$(BLOCKS),abstract-$(b))

all: place-etb

FLOW_COMMON := flow/lib/common.tcl flow/lib/checks.tcl

# one layout stage: $(1) block, $(2) stage, $(3) database it starts from, $(4) further inputs
define layout_stage
$(BUILD)/$(1)/$(2).sum: $(3) constraints/$(1).func.sdc flow/$(1)/setup.tcl $(FLOW_COMMON) flow/lib/$(2).tcl tools/tools.mk flow/platform.mk $($(1)_PNR_SETTINGS) $(call hard_views,$(1)) $(4) FORCE
	$$(call refresh_stamp,$(VT_TAGS) $(THREADS) $(LAYOUT_GRADE))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	@echo "$(1): $(2)"
	@$(call block_env,$(1)) $(PNR) -log $(BUILD)/$(1)/$(2).log flow/lib/$(2).tcl > /dev/null 2>&1 \
	  || { grep -E "ERROR|FAIL|^Error" $(BUILD)/$(1)/$(2).log | tail -20; exit 1; }
	@test -s $$@
endef

define block_rules
$(BUILD)/$(1)/1_synth.sum: $$($(1)_SOURCES) constraints/$(1).func.sdc $(SYNTH_SCRIPT) tools/tools.mk flow/platform.mk $(foreach h,$($(1)_HARD),$(BUILD)/$(h)/$(h).slow.lib) FORCE
	$$(call refresh_stamp,$(VT_TAGS) $(DONT_USE) $(SYNTH_EFFORT) $(LAYOUT_GRADE))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sum
	@echo "$(1): 1_synth"
	@ETB_GRADE=$(LAYOUT_GRADE) SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_CELL_LIBS="$(SLOW_LIBS)" \
	SYNTH_MACRO_LIBS="$(foreach m,$($(1)_MACROS),$(KIT_LIB)/$(m).lib) $(foreach h,$($(1)_HARD),$(BUILD)/$(h)/$(h).slow.lib)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SOURCES="$$($(1)_SOURCES)" \
	SYNTH_SDC=constraints/$(1).func.sdc SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH) > $(BUILD)/$(1)/1_synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/1_synth.log; exit 1; }
	@test -s $$@

$(call layout_stage,$(1),2_floorplan,$(BUILD)/$(1)/1_synth.v,flow/$(1)/floorplan.tcl flow/lib/pins.tcl flow/lib/grid.tcl flow/lib/scan_swap.tcl $(foreach h,$($(1)_HARD),$(BUILD)/$(h)/$(h).lef))
$(call layout_stage,$(1),3_place,$(BUILD)/$(1)/2_floorplan.odb,flow/lib/scan_stitch.tcl)
$(call layout_stage,$(1),4_cts,$(BUILD)/$(1)/3_place.odb,flow/$(1)/clock.tcl)
$(call layout_stage,$(1),5_route,$(BUILD)/$(1)/4_cts.odb,)
$(call layout_stage,$(1),6_finish,$(BUILD)/$(1)/5_route.odb,)
$(call layout_stage,$(1),7_eco,$(BUILD)/$(1)/6_finish.odb,flow/$(1)/eco.tcl $(wildcard flow/$(1)/port_clocks.tcl))

# the final stage's DEF, netlist and parasitics come with its database
$(BUILD)/$(1)/7_eco.def $(BUILD)/$(1)/7_eco.v $(BUILD)/$(1)/7_eco.spef: $(BUILD)/$(1)/7_eco.odb
	@test -s $$@

# the GDS from the final database, with the kit's cells and the hardened blocks' own GDS
$(BUILD)/$(1)/$(1).gds: $(BUILD)/$(1)/7_eco.odb flow/lib/stream_gds.py $(foreach h,$($(1)_HARD),$(BUILD)/$(h)/$(h).gds $(BUILD)/$(h)/$(h).lef)
	@echo "$(1): gds"
	@$(KLAYOUT) -zz -r flow/lib/stream_gds.py -rd def_file=$(BUILD)/$(1)/7_eco.def -rd out_file=$$@ -rd top=$(1) \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty_cells='$(GDS_EMPTY_CELLS)' \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(foreach m,$($(1)_MACROS),$(KIT_LEF)/$(m).lef) $(foreach h,$($(1)_HARD),$(abspath $(BUILD)/$(h)/$(h).lef))" \
	  -rd kit_gds="$(CELL_GDS)" -rd hard_gds="$(foreach h,$($(1)_HARD),$(BUILD)/$(h)/$(h).gds)" \
	  > $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }
	@test -s $$@

gds-$(1): $(BUILD)/$(1)/$(1).gds
synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
place-$(1): $(BUILD)/$(1)/3_place.odb
cts-$(1): $(BUILD)/$(1)/4_cts.odb
route-$(1): $(BUILD)/$(1)/5_route.odb
finish-$(1): $(BUILD)/$(1)/6_finish.odb
eco-$(1): $(BUILD)/$(1)/7_eco.odb
check-$(1): $(BUILD)/$(1)/3_place.odb
	@$(call block_env,$(1)) $(PNR) -log $(BUILD)/$(1)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null 2>&1 \
	  || { grep -E "^  |FAIL|^Error" $(BUILD)/$(1)/check_floorplan.log | grep -v "^  chain"; exit 1; }
	@grep -E "^(PASS|FAIL)" $(BUILD)/$(1)/check_floorplan.log
endef
$(foreach b,$(BLOCKS),$(eval $(call block_rules,$(b))))

# views of a level: the LEF and one timing view a corner, each in its own session.
# The top reads the partition's from its routed database; HIST_VIEW_STAGE=3_place
# lets the top start early.
HIST_VIEW_STAGE ?= 7_eco
etb_hist_VIEW_STAGE = $(HIST_VIEW_STAGE)
etb_VIEW_STAGE = 7_eco
VIEW_CORNERS := slow typical fast

define view_rules
$(BUILD)/$(1)/views.sum: $(BUILD)/$(1)/$$($(1)_VIEW_STAGE).odb flow/lib/abstract.tcl $(FLOW_COMMON) constraints/$(1).func.sdc FORCE
	$$(call refresh_stamp,$$($(1)_VIEW_STAGE) $(LAYOUT_GRADE))

$(BUILD)/$(1)/$(1).%.lib: $(BUILD)/$(1)/views.sum
	@echo "$(1): $$* view from $$($(1)_VIEW_STAGE)"
	@$$(call block_env,$(1)) FLOW_VIEW_STAGE=$$($(1)_VIEW_STAGE) FLOW_VIEW_CORNER=$$* \
	  $$(PNR) -log $(BUILD)/$(1)/abstract.$$*.log flow/lib/abstract.tcl > /dev/null 2>&1 \
	  || { grep -E "ERROR|FAIL|^Error" $(BUILD)/$(1)/abstract.$$*.log | tail -20; exit 1; }
	@test -s $$@

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1).slow.lib
	@test -s $$@

abstract-$(1): $(BUILD)/$(1)/$(1).lef $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(1)/$(1).$(c).lib)
endef
$(foreach b,$(BLOCKS),$(eval $(call view_rules,$(b))))

# the top's IR sources for sign-off, from the bump array over its grid
signoff/etb.bumps.toml: $(BUILD)/etb/2_floorplan.odb scripts/bump_sources.tcl
	@echo "etb: bump sources"
	@BUMP_SOURCES=$@ $(call block_env,etb) $(PNR) -log $(BUILD)/etb/bumps.log scripts/bump_sources.tcl > /dev/null 2>&1 \
	  || { grep -E "ERROR|^Error" $(BUILD)/etb/bumps.log | tail -5; exit 1; }

bumps: signoff/etb.bumps.toml

# every level to GDS and its whole sign-off run at both grades, the partition first,
# since the top's check of its levels reads the partition's run at the same grade, then
# release 1.2's ECO on the top, release 1.3's spare cells on both levels, release 1.4's
# metal-only change on the top, release 2.0's 1.4 GHz die and release 2.1's power recovery
# on it, and releases 1.5's and 2.2's metal-only change on the tops of releases 1.4 and 2.1,
# then the project's own checks on each release's layout, and the floorplan check of
# release 2.0's placed levels, which CI ran before release 2.1 took its place.
# All of them go ahead, and the target fails if any does. The sub-make is named through
# a variable of its own, so that a dry run (make -n) prints these lines and runs none.
SIGNOFF ?= signoff
SIGNOFF_SUBMAKE = $(MAKE)

signoff: $(BUILD)/etb_hist/etb_hist.gds abstract-etb_hist $(BUILD)/etb/etb.gds signoff/etb.bumps.toml \
  $(BUILD)/etb_eco/etb.gds $(BUILD)/etb_eco/1_synth.v eco-sources \
  $(BUILD)/etb_hist_spare/etb_hist.gds $(foreach c,$(VIEW_CORNERS),$(BUILD)/etb_hist_spare/etb_hist.$(c).lib) \
  $(BUILD)/etb_hist_spare/etb_hist.lef $(BUILD)/etb_spare/etb.gds \
  $(BUILD)/etb_metal/etb.gds $(BUILD)/etb_metal/1_synth.v metal-sources derivative-layouts lowpower-layouts \
  failvec-layouts
	@status=0; \
	$(SIGNOFF) run signoff/etb_hist.toml || status=1; \
	$(SIGNOFF) run signoff/etb_hist_1300.toml || status=1; \
	$(SIGNOFF) run signoff/etb.toml || status=1; \
	$(SIGNOFF) run signoff/etb_1300.toml || status=1; \
	$(SIGNOFF) run signoff/etb_eco.toml || status=1; \
	$(SIGNOFF) run signoff/etb_eco_1300.toml || status=1; \
	$(SIGNOFF) run signoff/etb_hist_spare.toml || status=1; \
	$(SIGNOFF) run signoff/etb_hist_spare_1300.toml || status=1; \
	$(SIGNOFF) run signoff/etb_spare.toml || status=1; \
	$(SIGNOFF) run signoff/etb_spare_1300.toml || status=1; \
	$(SIGNOFF) run signoff/etb_metal.toml || status=1; \
	$(SIGNOFF) run signoff/etb_metal_1300.toml || status=1; \
	$(SIGNOFF) run signoff/etb_hist_1400.toml || status=1; \
	$(SIGNOFF) run signoff/etb_1400.toml || status=1; \
	$(SIGNOFF) run signoff/etb_hist_1400_lp.toml || status=1; \
	$(SIGNOFF) run signoff/etb_1400_lp.toml || status=1; \
	$(SIGNOFF) run signoff/etb_failvec.toml || status=1; \
	$(SIGNOFF) run signoff/etb_failvec_1300.toml || status=1; \
	$(SIGNOFF) run signoff/etb_1400_failvec.toml || status=1; \
	$(SIGNOFF_SUBMAKE) own-checks || status=1; \
	$(SIGNOFF_SUBMAKE) own-checks-eco || status=1; \
	$(SIGNOFF_SUBMAKE) own-checks-spare || status=1; \
	$(SIGNOFF_SUBMAKE) own-checks-metal || status=1; \
	$(SIGNOFF_SUBMAKE) own-checks-1400 || status=1; \
	$(SIGNOFF_SUBMAKE) check-etb_hist_1400 check-etb_1400 check-floorplan-1400-case || status=1; \
	$(SIGNOFF_SUBMAKE) own-checks-lp || status=1; \
	$(SIGNOFF_SUBMAKE) own-checks-failvec || status=1; \
	$(SIGNOFF_SUBMAKE) own-checks-failvec-lp || status=1; \
	exit $$status

# the flow's part of continuous integration: the partition through global placement and its floorplan check
ci-flow: check-etb_hist
ci: ci-flow

clean:
	rm -rf $(addprefix $(BUILD)/,$(BLOCKS)) $(HANDOFF)

include scripts/handoff.mk
include scripts/checks.mk
include tools/sim.mk
include scripts/ir_stated.mk
include scripts/proof.mk
include tools/equiv.mk
include ci.mk
include eco/eco.mk
include scripts/flat_compare.mk
include spare/spare.mk
include spare/checks.mk
include metal/metal.mk
include metal/checks.mk
include metal/scripts.mk
include metal/bench.mk
include derivative/derivative.mk
include derivative/designs.mk
include derivative/pins.mk
include derivative/bench.mk
include derivative/checks.mk
include lowpower/lowpower.mk
include lowpower/power.mk
include lowpower/compare.mk
include lowpower/checks.mk
include lowpower/equiv.mk
include lowpower/designs.mk
include lowpower/recover.mk
include lowpower/handoff.mk
include failvec/failvec.mk
include failvec/bench.mk
include failvec/checks.mk
include failvec/handoff.mk

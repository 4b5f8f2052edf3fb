# releases 1.5 and 2.2: the BIST fail vectors without their reset, on the top of each die
# that ships, built from spare cells in metal alone on its final database. Release 1.5 is
# release 1.4's die (1.2 and 1.3 GHz), release 2.2 release 2.1's (1.4 GHz). Their files
# stay as they are; this release's patches apply to copies of their patched sources.
FAILVEC_RTL_PATCH := failvec/etb_bist.patch
FAILVEC_TB_PATCH := failvec/etb_tb.patch
FAILVEC_PATCHED_RTL := etb_bist.sv
FAILVEC_METAL := $(BUILD)/etb_failvec
FAILVEC_LP := $(BUILD)/etb_1400_failvec
FAILVEC_METAL_STAGE := 11_failvec
FAILVEC_LP_STAGE := 9_failvec
FAILVEC_METAL_FINAL = $(FAILVEC_METAL)/$(FAILVEC_METAL_STAGE)
FAILVEC_LP_FINAL = $(FAILVEC_LP)/$(FAILVEC_LP_STAGE)

# $(1) copy folder, $(2) folder of the release's own copies, $(3) a file of those copies
define failvec_sources
$(1)/sources.sum: $(2)/sources.sum $(FAILVEC_RTL_PATCH) $(FAILVEC_TB_PATCH) FORCE
	$$(call refresh_stamp,sources)

$(1)/rtl/etb_bist.sv: $(1)/sources.sum $(3)
	@rm -rf $(1)/rtl $(1)/tb
	@mkdir -p $(1)
	@cp -r $(2)/rtl $(1)/rtl
	@cp -r $(2)/tb $(1)/tb
	@for patch in $(FAILVEC_RTL_PATCH) $(FAILVEC_TB_PATCH); do patch -s -p1 -d $(1) < $$$$patch || exit 1; done
	@touch $(1)/rtl/etb_bist.sv $(1)/tb/etb_tb.sv

$(1)/tb/etb_tb.sv: $(1)/rtl/etb_bist.sv
	@test -s $$@
endef
$(eval $(call failvec_sources,$(FAILVEC_METAL),$(METAL_BUILD),$(METAL_BUILD)/rtl/etb_reset.sv))
$(eval $(call failvec_sources,$(FAILVEC_LP),$(LP_TOP),$(LP_TOP)/rtl/etb.sv))

.PHONY: failvec-sources
failvec-sources: $(FAILVEC_METAL)/tb/etb_tb.sv $(FAILVEC_LP)/tb/etb_tb.sv

failvec_copy = $(foreach f,$(2),$(if $(filter $(notdir $(f)),$(3) $(FAILVEC_PATCHED_RTL)),$(1)/rtl/$(notdir $(f)),$(f)))
FAILVEC_METAL_SOURCES = $(call failvec_copy,$(FAILVEC_METAL),$(TOP_SOURCES),$(METAL_PATCHED_RTL))
FAILVEC_LP_SOURCES = $(call failvec_copy,$(FAILVEC_LP),$(TOP_SOURCES),$(LP_PATCHED_RTL))

# the patched RTL through each die's synthesis script and settings: the reference
# netlists for equivalence, never laid out
$(FAILVEC_METAL)/1_synth.sum: $(FAILVEC_METAL)/rtl/etb_bist.sv $(TOP_SOURCES) constraints/etb.func.sdc $(SYNTH_SCRIPT) \
  tools/tools.mk flow/platform.mk $(BUILD)/etb_hist/etb_hist.slow.lib FORCE
	$(call refresh_stamp,$(VT_TAGS) $(DONT_USE) $(SYNTH_EFFORT) $(LAYOUT_GRADE) $(FAILVEC_METAL_SOURCES))

$(FAILVEC_METAL)/1_synth.v: $(FAILVEC_METAL)/1_synth.sum
	@echo "etb_failvec: 1_synth"
	@ETB_GRADE=$(LAYOUT_GRADE) SYNTH_TOP=etb SYNTH_OUT=$(FAILVEC_METAL) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_CELL_LIBS="$(SLOW_LIBS)" \
	SYNTH_MACRO_LIBS="$(foreach m,$(etb_MACROS),$(KIT_LIB)/$(m).lib) $(BUILD)/etb_hist/etb_hist.slow.lib" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SOURCES="$(FAILVEC_METAL_SOURCES)" \
	SYNTH_SDC=constraints/etb.func.sdc SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH) > $(FAILVEC_METAL)/1_synth.log 2>&1 || { tail -20 $(FAILVEC_METAL)/1_synth.log; exit 1; }
	@test -s $@

$(FAILVEC_LP)/1_synth.sum: $(FAILVEC_LP)/rtl/etb_bist.sv $(TOP_SOURCES) constraints/etb.func.sdc $(SYNTH_LP_SCRIPT) \
  tools/tools.mk tools/lowpower.mk flow/platform.mk $(etb_LP_GATING_EXCEPT) $(LP_HIST)/etb_hist.slow.lib FORCE
	$(call refresh_stamp,$(VT_TAGS) $(DONT_USE) $(SYNTH_EFFORT) $(LP_GRADE) $(etb_LP_GATING) $(FAILVEC_LP_SOURCES))

$(FAILVEC_LP)/1_synth.v: $(FAILVEC_LP)/1_synth.sum
	@echo "etb 1400 failvec: 1_synth"
	@rm -rf $(FAILVEC_LP)/$(SYNTH_LP_HINTS) $(FAILVEC_LP)/stages
	@ETB_GRADE=$(LP_GRADE) SYNTH_TOP=etb SYNTH_OUT=$(FAILVEC_LP) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_CELL_LIBS="$(SLOW_LIBS)" \
	SYNTH_MACRO_LIBS="$(foreach m,$(etb_MACROS),$(KIT_LIB)/$(m).lib) $(LP_HIST)/etb_hist.slow.lib" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SOURCES="$(FAILVEC_LP_SOURCES)" $(call lp_gating_env,etb) \
	SYNTH_SDC=constraints/etb.func.sdc SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_LP) > $(FAILVEC_LP)/1_synth.log 2>&1 || { tail -20 $(FAILVEC_LP)/1_synth.log; exit 1; }
	@test -s $@

.PHONY: synth-failvec
synth-failvec: $(FAILVEC_METAL)/1_synth.v $(FAILVEC_LP)/1_synth.v

# the metal-only stage on each die's final top database
$(FAILVEC_METAL)/$(FAILVEC_METAL_STAGE).sum: $(METAL_BUILD)/$(METAL_STAGE).odb failvec/fail_hold.tcl spare/held_route.tcl \
  eco/held_check.tcl constraints/etb.func.sdc flow/etb/setup.tcl $(FLOW_COMMON) tools/tools.mk flow/platform.mk \
  $(etb_PNR_SETTINGS) $(call hard_views,etb) FORCE
	$(call refresh_stamp,$(VT_TAGS) $(THREADS) $(LAYOUT_GRADE))

$(FAILVEC_METAL)/$(FAILVEC_METAL_STAGE).odb: $(FAILVEC_METAL)/$(FAILVEC_METAL_STAGE).sum
	@echo "etb_failvec: $(FAILVEC_METAL_STAGE)"
	@$(call block_env,etb) FLOW_BUILD=$(FAILVEC_METAL) FAILVEC_START_DB=$(METAL_BUILD)/$(METAL_STAGE).odb \
	  FAILVEC_STAGE=$(FAILVEC_METAL_STAGE) FAILVEC_HELD_DIR=spare \
	  $(PNR) -log $(FAILVEC_METAL)/$(FAILVEC_METAL_STAGE).log failvec/fail_hold.tcl > /dev/null 2>&1 \
	  || { grep -E "ERROR|^Error|failvec:|spare:|eco:" $(FAILVEC_METAL)/$(FAILVEC_METAL_STAGE).log | tail -20; exit 1; }
	@test -s $@

$(FAILVEC_LP)/$(FAILVEC_LP_STAGE).sum: $(LP_TOP_FINAL).odb failvec/fail_hold.tcl spare/held_route.tcl eco/held_check.tcl \
  constraints/etb.func.sdc $(call lp_setup,etb) $(LP_COMMON) tools/tools.mk tools/lowpower.mk flow/platform.mk \
  $(etb_LP_PNR_SETTINGS) $(call lp_hard_views,etb) FORCE
	$(call refresh_stamp,$(VT_TAGS) $(THREADS) $(LP_GRADE))

$(FAILVEC_LP)/$(FAILVEC_LP_STAGE).odb: $(FAILVEC_LP)/$(FAILVEC_LP_STAGE).sum
	@echo "etb 1400 failvec: $(FAILVEC_LP_STAGE)"
	@$(call lp_env,etb) FLOW_BUILD=$(FAILVEC_LP) FAILVEC_START_DB=$(LP_TOP_FINAL).odb \
	  FAILVEC_STAGE=$(FAILVEC_LP_STAGE) FAILVEC_HELD_DIR=spare \
	  $(PNR) -log $(FAILVEC_LP)/$(FAILVEC_LP_STAGE).log failvec/fail_hold.tcl > /dev/null 2>&1 \
	  || { grep -E "ERROR|^Error|failvec:|spare:|eco:" $(FAILVEC_LP)/$(FAILVEC_LP_STAGE).log | tail -20; exit 1; }
	@test -s $@

$(FAILVEC_METAL_FINAL).def $(FAILVEC_METAL_FINAL).v $(FAILVEC_METAL_FINAL).spef: $(FAILVEC_METAL_FINAL).odb
	@test -s $@

$(FAILVEC_LP_FINAL).def $(FAILVEC_LP_FINAL).v $(FAILVEC_LP_FINAL).spef: $(FAILVEC_LP_FINAL).odb
	@test -s $@

# the GDS of each die, with its own partition
$(eval $(call spare_gds,etb,$(FAILVEC_METAL),$(FAILVEC_METAL_STAGE),$(SPARE_HIST)))

$(FAILVEC_LP)/etb.gds: $(FAILVEC_LP_FINAL).def flow/lib/stream_gds.py $(LP_HIST)/etb_hist.gds $(LP_HIST)/etb_hist.lef
	@echo "etb 1400 failvec: gds"
	@$(KLAYOUT) -zz -r flow/lib/stream_gds.py -rd def_file=$(FAILVEC_LP_FINAL).def -rd out_file=$@ -rd top=etb \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty_cells='$(GDS_EMPTY_CELLS)' \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(foreach m,$(etb_MACROS),$(KIT_LEF)/$(m).lef) $(abspath $(LP_HIST)/etb_hist.lef)" \
	  -rd kit_gds="$(CELL_GDS)" -rd hard_gds="$(LP_HIST)/etb_hist.gds" \
	  > $(FAILVEC_LP)/gds.log 2>&1 || { tail -20 $(FAILVEC_LP)/gds.log; exit 1; }
	@test -s $@

.PHONY: failvec-layouts
failvec-layouts: $(FAILVEC_METAL)/etb.gds $(FAILVEC_LP)/etb.gds synth-failvec failvec-sources

# the design descriptions, the released ones with the copies
FAILVEC_METAL_PATCHES = $(METAL_RTL_PATCHES) $(METAL_TB_PATCHES) $(FAILVEC_RTL_PATCH) $(FAILVEC_TB_PATCH)
FAILVEC_LP_PATCHES = $(DERIVATIVE_RTL_PATCHES) $(DERIVATIVE_TB_PATCHES) $(LP_RTL_PATCHES) $(LP_TB_PATCHES) \
  $(FAILVEC_RTL_PATCH) $(FAILVEC_TB_PATCH)
failvec_metal_design = $(PYTHON) scripts/failvec_design.py --copies $(FAILVEC_METAL) --patches $(FAILVEC_METAL_PATCHES) \
  --pair designs/etb_metal.json designs/etb_failvec.json --pair designs/etb_metal_1300.json designs/etb_failvec_1300.json
failvec_lp_design = $(PYTHON) scripts/failvec_design.py --copies $(FAILVEC_LP) --patches $(FAILVEC_LP_PATCHES) \
  --pair designs/etb_1400_lp.json designs/etb_1400_failvec.json

.PHONY: failvec-designs check-failvec-designs check-failvec-designs-case
failvec-designs:
	@$(failvec_metal_design)
	@$(failvec_lp_design)

check-failvec-designs:
	@status=0; $(failvec_metal_design) --check || status=1; $(failvec_lp_design) --check || status=1; exit $$status

# a description that still names the unmended BIST unit
check-failvec-designs-case: CASES_OUT = $(BUILD)/checks_failvec/cases
check-failvec-designs-case:
	@mkdir -p $(CASES_OUT)
	@sed -f tests/cases/failvec_design_stale.sed designs/etb_failvec.json > $(CASES_OUT)/etb_failvec.json
	@! cmp -s designs/etb_failvec.json $(CASES_OUT)/etb_failvec.json || { echo "FAIL case failvec_design: tests/cases/failvec_design_stale.sed changed nothing"; exit 1; }
	@$(call expect_fail,$(PYTHON) scripts/failvec_design.py --copies $(FAILVEC_METAL) --patches $(FAILVEC_METAL_PATCHES) \
	  --pair designs/etb_metal.json $(CASES_OUT)/etb_failvec.json --check,failvec_design,differs from designs/etb_metal.json)

ci: check-failvec-designs check-failvec-designs-case sim-failvec sim-cases-failvec

# a picture of each die's change: the touched nets and the cells on them
.PHONY: failvec-pictures
failvec-pictures: $(FAILVEC_METAL_FINAL).def $(FAILVEC_LP_FINAL).def
	@$(PYTHON) scripts/metal_picture_def.py --def $(FAILVEC_METAL_FINAL).def --nets $(FAILVEC_METAL_FINAL)_nets.txt \
	  --keep NO_MASTER --out $(FAILVEC_METAL)/picture.def
	@IMAGE_KIND=metal IMAGE_LEFS="$(call image_lefs,etb)" IMAGE_DEF=$(FAILVEC_METAL)/picture.def IMAGE_WIDTH=1600 \
	  IMAGE_AREA="108 12 144 40" IMAGE_PNG=runs/etb_failvec.png $(IMAGE_OPENROAD) scripts/layout_image.tcl > $(FAILVEC_METAL)/image.log 2>&1
	@$(PYTHON) scripts/metal_picture_def.py --def $(FAILVEC_LP_FINAL).def --nets $(FAILVEC_LP_FINAL)_nets.txt \
	  --keep NO_MASTER --out $(FAILVEC_LP)/picture.def
	@IMAGE_KIND=metal IMAGE_LEFS="$(call image_lefs,etb)" IMAGE_DEF=$(FAILVEC_LP)/picture.def IMAGE_WIDTH=1600 \
	  IMAGE_AREA="104 0 154 40" IMAGE_PNG=runs/etb_1400_failvec.png $(IMAGE_OPENROAD) scripts/layout_image.tcl > $(FAILVEC_LP)/image.log 2>&1
	@ls -l runs/etb_failvec.png runs/etb_1400_failvec.png

# the mask layers that each die's change alters, against the release that it mends
.PHONY: failvec-masks
failvec-masks: $(METAL_BUILD)/etb.gds $(FAILVEC_METAL)/etb.gds $(LP_TOP)/etb.gds $(FAILVEC_LP)/etb.gds
	@mkdir -p $(BUILD)/checks_failvec/masks
	@$(gds_layers) $(METAL_BUILD)/etb.gds $(FAILVEC_METAL)/etb.gds --names "release 1.4" "release 1.5" \
	  --caption "Mask layers of etb, release 1.4 against release 1.5" --table doc/masks_etb_failvec.rst --table-target failvec-masks \
	  --summary $(BUILD)/checks_failvec/masks/etb_failvec.txt
	@$(gds_layers) $(LP_TOP)/etb.gds $(FAILVEC_LP)/etb.gds --names "release 2.1" "release 2.2" \
	  --caption "Mask layers of etb, release 2.1 against release 2.2" --table doc/masks_etb_1400_failvec.rst --table-target failvec-masks \
	  --summary $(BUILD)/checks_failvec/masks/etb_1400_failvec.txt

# Release 2.1's power recovery after the ECO stage. Cells with slack to spare take a slower
# threshold or a smaller size in place on a level's routed database, in batches that
# alternate between the levels recovered. The flat timing of both levels judges every
# batch, and a batch that takes it under its floor is undone. What stands at the end is
# each recovered level's 8_recover stage. Release 2.1 recovers the top alone: the top is
# laid out on the partition's views, so a recovered partition would need its views made
# anew after the top's layout.
RECOVER_OUT ?= $(BUILD)/recover_lp
RECOVER_BATCHES ?= 8
RECOVER_THREADS ?= 4

# a cell is changed only while the worst slack through it, and the setup slack through the
# gates it drives, keep these margins (ps)
RECOVER_SETUP_MARGIN ?= 60
RECOVER_HOLD_MARGIN ?= 15

# a cell is resized only this far (um) from any cell on a path with under 10 ps of setup
# slack, since the router moves the wires around the nets that it routes again
RECOVER_RESIZE_CLEARANCE ?= 10

# flat setup at SS and hold at FF stay at this figure (ps) or, where they came in under it,
# get no worse; the other corners keep zero, and no total negative slack grows
RECOVER_FLAT_FLOOR ?= 5

# a level: its name, build, most cells a batch changes, copies in the block, the bench's
# scope of the copy whose activity prices its cells, and whether the paths from and to its
# ports stay as they are, as a partition's must, whose ports are timed against budgets
RECOVER_CELLS_etb_hist ?= 300
RECOVER_CELLS_etb ?= 1000
recover_level_etb_hist = etb_hist $(LP_HIST) $(RECOVER_CELLS_etb_hist) 4 power_harness/bench/dut/u_hist0 1
recover_level_etb = etb $(LP_TOP) $(RECOVER_CELLS_etb) 1 power_harness/bench/dut 0
RECOVER_LEVELS := etb

# the full-load activity of the ECO databases, which serves every batch, since a change
# of cell keeps every instance and net name
RECOVER_ACTIVITY_OUT = $(RECOVER_OUT)/activity
RECOVER_ACTIVITY = $(RECOVER_ACTIVITY_OUT)/$(LP_GRADE)/workload.pins.saif

recover_make = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory
recover_check_settings = CHECK_GRADES=$(LP_GRADE) GRADES_LABEL=$(LP_GRADE) TOP_FINAL=$(LP_TOP)/$(1) HIST_FINAL=$(LP_HIST_FINAL) \
  HIST_VIEW_DIR=$(LP_HIST) CHECKS_OUT=$(RECOVER_OUT)/checks CHECK_THREADS=$(RECOVER_THREADS)
recover_power = ETB_GRADE=$(LP_GRADE) FLAT_TOP=etb FLAT_BLOCK=etb_hist FLAT_LIBS="$(call check_libs,TT)" \
  FLAT_NETLISTS="$(LP_HIST_FINAL).v $(LP_TOP)/8_recover.v" FLAT_SPEF=$(LP_TOP)/8_recover.spef \
  FLAT_BLOCK_SPEF=$(LP_HIST_FINAL).spef FLAT_SDC=constraints/etb.func.sdc POWER_ACTIVITY=$(RECOVER_ACTIVITY) \
  POWER_SCOPE=power_harness/bench/dut $(PNR_CHECK) scripts/power_units.tcl

define recover_activity
	@mkdir -p $(RECOVER_ACTIVITY_OUT)
	@$(recover_make) check-power $(call recover_check_settings,7_eco) POWER_OUT=$(RECOVER_ACTIVITY_OUT) \
	  CHECK_RTL="$(wildcard $(LP_TOP)/rtl/etb*.sv)" BENCH_FILES="$(LP_TOP)/tb/etb_model_pkg.sv $(LP_TOP)/tb/etb_tb.sv"
	@test -s $(RECOVER_ACTIVITY) || { echo "FAIL recover: the power check wrote no $(RECOVER_ACTIVITY)"; exit 1; }
endef

define recover_run
	@mkdir -p $(RECOVER_OUT)
	@$(PYTHON) lowpower/recover.py --out $(RECOVER_OUT) --batches $(RECOVER_BATCHES) \
	  $(foreach level,$(RECOVER_LEVELS),--level $(recover_level_$(level))) \
	  --setup-margin $(RECOVER_SETUP_MARGIN) --hold-margin $(RECOVER_HOLD_MARGIN) --flat-floor $(RECOVER_FLAT_FLOOR) \
	  --resize-clearance $(RECOVER_RESIZE_CLEARANCE) \
	  --stage '$(recover_make) lp-script-{level} LP_SCRIPT=lowpower/lib/8_recover.tcl THREADS=$(RECOVER_THREADS)' \
	  --flat '$(recover_make) check-flat-timing $(call recover_check_settings,8_recover)' \
	  --power '$(recover_power)' --activity $(RECOVER_ACTIVITY)
endef

# the recovered databases, from the ECO stages; both stages rerun when the content of
# their inputs changes
RECOVER_FINALS = $(foreach suffix,odb def v spef,$(LP_TOP)/8_recover.$(suffix))

$(RECOVER_OUT)/activity.sum: $(LP_HIST_FINAL).v $(LP_HIST_FINAL).spef $(LP_TOP)/7_eco.v $(LP_TOP)/7_eco.spef \
  $(LP_TOP)/rtl/etb.sv $(LP_TOP)/tb/etb_tb.sv scripts/power_ratio.py FORCE
	$(call refresh_stamp,activity)

$(RECOVER_ACTIVITY): $(RECOVER_OUT)/activity.sum
	$(recover_activity)

$(LP_TOP)/8_recover.sum: $(LP_HIST_FINAL).odb $(LP_HIST_FINAL).spef $(LP_TOP)/7_eco.odb $(LP_TOP)/7_eco.spef $(LP_HIST)/etb_hist.slow.lib \
  lowpower/lib/8_recover.tcl lowpower/recover.py lowpower/recover.mk scripts/flat_timing.tcl scripts/power_units.tcl $(RECOVER_ACTIVITY) FORCE
	$(call refresh_stamp,$(RECOVER_LEVELS) $(RECOVER_BATCHES) $(RECOVER_SETUP_MARGIN) $(RECOVER_HOLD_MARGIN) $(RECOVER_FLAT_FLOOR) $(RECOVER_RESIZE_CLEARANCE) $(RECOVER_THREADS))

$(RECOVER_FINALS) &: $(LP_TOP)/8_recover.sum
	$(recover_run)

.PHONY: recover-etb_lp
recover-etb_lp: $(RECOVER_FINALS)

# the same on the databases as they stand, which are not rebuilt here
.PHONY: recover-activity-lp recover-lp
recover-activity-lp:
	$(recover_activity)

recover-lp:
	@test -s $(RECOVER_ACTIVITY) || { echo "FAIL recover: no activity in $(RECOVER_ACTIVITY) (make recover-activity-lp)"; exit 1; }
	$(recover_run)

# a batch that flat timing must undo: with a floor far above every figure, each figure may
# only stay as it was, and the first batch, which slows some 970 cells with 60 ps of their
# own slack to spare, costs flat setup at SS. Margins far below zero do not serve here: the
# stage itself then finds its own slack broken and stops, before flat timing sees the batch.
RECOVER_CASE_OUT ?= $(BUILD)/recover_lp_case
.PHONY: recover-lp-case
recover-lp-case: $(RECOVER_ACTIVITY)
	@rm -rf $(RECOVER_CASE_OUT) && mkdir -p $(RECOVER_CASE_OUT)/etb_1400_lp
	@for suffix in odb def v spef; do cp $(LP_TOP)/7_eco.$$suffix $(RECOVER_CASE_OUT)/etb_1400_lp/ || exit 1; done
	@$(recover_make) recover-lp LP_TOP=$(RECOVER_CASE_OUT)/etb_1400_lp RECOVER_OUT=$(RECOVER_CASE_OUT)/recover \
	  RECOVER_ACTIVITY=$(RECOVER_ACTIVITY) RECOVER_BATCHES=1 RECOVER_FLAT_FLOOR=1000 \
	  > $(RECOVER_CASE_OUT)/recover.log 2>&1; \
	if grep -Eq "^  batch [0-9]+ etb: .*undone: (SS|TT|FF) " $(RECOVER_CASE_OUT)/recover.log; then \
	  echo "PASS case recover_lp: $$(grep -E -m1 '^  batch [0-9]+ etb: .*undone: (SS|TT|FF) ' $(RECOVER_CASE_OUT)/recover.log | cut -c1-200)"; \
	else \
	  echo "FAIL case recover_lp: no batch was undone on flat timing (see $(RECOVER_CASE_OUT)/recover.log)"; exit 1; \
	fi

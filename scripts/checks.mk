include tools/checks.mk
include scripts/grades.mk

CHECKS_OUT ?= $(BUILD)/checks
PYTHON ?= python3 -B

# the final layouts of both levels
FINAL_STAGE ?= 7_eco
TOP_FINAL = $(BUILD)/etb/$(FINAL_STAGE)
HIST_FINAL = $(BUILD)/etb_hist/$(FINAL_STAGE)

# the whole sign-off runs of both levels, one folder a configuration
SIGNOFF_RUNS ?= $(BUILD)/signoff

# the specification's targets
SLVT_LIMIT_PCT := 32
IDLE_LIMIT_PCT := 15
ONE_PARTITION_LIMIT_PCT := 40
IR_LOAD_SCALE := 1.25
IR_LIMIT_PCT := 3
PARTITION_UTILIZATION_PCT := 52
CHANNEL_LIMIT_UM := 12

# a partition within 3 points of its target, the range the floorplan is held to
UTILIZATION_TOLERANCE_PCT := 3

# simulation sources
CHECK_RTL = $(wildcard $(RTL_DIR)/etb*.sv)
MACRO_MODELS = $(wildcard models/fake*.sv)
GATE_MODEL = models/ICGx1_ASAP7_75t_R.sv
BENCH_FILES = tb/etb_model_pkg.sv tb/etb_tb.sv
KIT_VERILOG = $(PLATFORM_DIR)/verilog/stdcell
KIT_CELLS = $(CHECKS_OUT)/kit_cells.v

# every threshold flavour, whatever the flow uses now, so that no cell goes unread
check_libs = $(let VT_TAGS,R L SL,$(call kit_libs,$(1))) $(MACRO_LIBS)
CHECK_LEFS = $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: own-checks own-checks-ci own-check-cases own-check-cases-ci \
  check-scan check-xprop check-xprop-gates check-flat-timing check-flat-timing-gates-case check-slvt check-power check-power-split-case check-ir check-partition-fit

# every check goes ahead, and the target fails if any does
OWN_CHECKS := check-scan check-xprop check-xprop-gates check-flat-timing check-view-timing check-slvt check-power \
  check-ir-stated check-partition-fit check-bist-gates
own-checks:
	@failed=; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] || { echo "FAIL own checks:$$failed"; exit 1; }; \
	echo "PASS own checks: $(OWN_CHECKS) at grades $(CHECK_GRADES)"
own-checks-ci: check-xprop own-check-cases-ci

$(KIT_CELLS): scripts/kit_cell_models.py
	@mkdir -p $(dir $@)
	@$(PYTHON) scripts/kit_cell_models.py --kit $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*_RVT_TT_*.v) $(KIT_VERILOG)/empty.v --out $@

# scan shift through every chain of each level's final netlist
check-scan: $(KIT_CELLS)
	@$(PYTHON) scripts/scan_chains.py --top etb_hist --netlist $(HIST_FINAL).v --cells $(KIT_CELLS) \
	  --models $(MACRO_MODELS) --simulator "$(SIM_SHIFT)" --out $(CHECKS_OUT)/scan/etb_hist
	@$(PYTHON) scripts/scan_chains.py --top etb --netlist $(TOP_FINAL).v --netlist $(HIST_FINAL).v --cells $(KIT_CELLS) \
	  --models $(MACRO_MODELS) --simulator "$(SIM_SHIFT)" --out $(CHECKS_OUT)/scan/etb

# no unknown control output after both resets, in four states, on the RTL and on the final netlists
XPROP_RTL_DIR ?= $(RTL_DIR)
XPROP_OUT ?= $(CHECKS_OUT)/xprop

# $(1) sources, $(2) output folder, $(3) simulator function, $(4) level
define xprop_run
	@mkdir -p $(2)
	@for file in $(1); do [ -f $$file ] || { echo "FAIL xprop $(4): $$file is missing"; exit 1; }; done
	@printf '%s\n' $(1) tests/xprop_tb.sv > $(2)/files.f
	@$(call $(3),$(2)/files.f,xprop_tb) +level=$(4) > $(2)/sim.log 2>&1; status=$$?; \
	  grep -E "^  |PASS xprop|FAIL xprop" $(2)/sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS xprop" $(2)/sim.log; then \
	    grep -q "^FAIL xprop" $(2)/sim.log || echo "FAIL xprop $(4): the simulation ended without a verdict (see $(2)/sim.log)"; \
	    exit 1; \
	  fi
endef

check-xprop:
	$(call xprop_run,$(GATE_MODEL) $(MACRO_MODELS) $(wildcard $(XPROP_RTL_DIR)/etb*.sv),$(XPROP_OUT)/rtl,sim_check,rtl)

check-xprop-gates: $(KIT_CELLS)
	$(call xprop_run,$(MACRO_MODELS) $(KIT_CELLS) $(HIST_FINAL).v $(TOP_FINAL).v,$(XPROP_OUT)/gates,sim_check_gates,netlist)

# setup and hold of both levels read flat, at every corner: the functional mode at each
# grade, and the shift mode once and without a grade, since its constraints take none
FLAT_CORNERS := SS FF TT
FLAT_MODES := func shift
FLAT_OUT ?= $(CHECKS_OUT)/flat_timing
FLAT_SPEF ?= $(TOP_FINAL).spef
FLAT_SDC_FUNC ?= constraints/etb.func.sdc
FLAT_SDC_SHIFT ?= constraints/etb.shift.sdc

# a folder here makes each run also write its endpoints' slacks there
FLAT_ENDPOINTS_DIR ?=

# a folder of an earlier run here makes each run take that run's reference registers, so
# that two layouts' port endpoints count from the same register
FLAT_PINNED_REFERENCES ?=

# the port budgets count from the register that a run of the top on the partition's
# views takes as the mean arrival, as sign-off does, and not from the mean of all
# registers once the partitions are read flat, which stood 33 ps earlier at SS
check-flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  case $$corner in SS) libs="$(call check_libs,SS)"; view=slow;; FF) libs="$(call check_libs,FF)"; view=fast;; TT) libs="$(call check_libs,TT)"; view=typical;; esac; \
	  for mode in $(FLAT_MODES); do \
	    case $$mode in func) sdc=$(FLAT_SDC_FUNC); grades="$(CHECK_GRADES)";; shift) sdc=$(FLAT_SDC_SHIFT); grades=-;; \
	      *) echo "FAIL flat timing $$corner $$mode: no such mode"; status=1; continue;; esac; \
	    for grade in $$grades; do \
	      if [ $$grade = - ]; then name=$$corner.$$mode; label=$(GRADES_LABEL); setting="-u ETB_GRADE"; \
	      else $(call grade_settings,flat timing); name=$$corner.$$mode.$$grade; label=$$grade; setting=ETB_GRADE=$$grade; fi; \
	      out=$(FLAT_OUT)/$$name; \
	      env $$setting FLAT_GRADE=$$label FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_TOP=etb FLAT_BLOCK=etb_hist \
	        FLAT_SDC=$$sdc FLAT_SPEF="$(FLAT_SPEF)" VIEW_KIND=model VIEW_OUT=$$out \
	        FLAT_LIBS="$$libs $(HIST_VIEW_DIR)/etb_hist.$$view.lib" FLAT_NETLISTS="$(TOP_FINAL).v" FLAT_BLOCK_SPEF= \
	        $(PNR_CHECK) scripts/view_timing.tcl > $$out.reference.log 2>&1 \
	        || { echo "FAIL flat timing $$label $$corner $$mode: no reference register (see $$out.reference.log)"; status=1; continue; }; \
	      env $$setting FLAT_GRADE=$$label FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_TOP=etb FLAT_BLOCK=etb_hist \
	        FLAT_LIBS="$$libs" FLAT_NETLISTS="$(HIST_FINAL).v $(TOP_FINAL).v" FLAT_SPEF="$(FLAT_SPEF)" \
	        FLAT_BLOCK_SPEF="$(HIST_FINAL).spef" FLAT_REFERENCE=$(if $(FLAT_PINNED_REFERENCES),$(FLAT_PINNED_REFERENCES)/$$name/reference.tsv,$$out/reference.tsv) \
	        FLAT_OUT=$$out FLAT_SDC=$$sdc \
	        FLAT_ENDPOINTS=$(if $(FLAT_ENDPOINTS_DIR),$(FLAT_ENDPOINTS_DIR)/$$name.tsv) \
	        $(PNR_CHECK) scripts/flat_timing.tcl > $$out.log 2>&1; \
	      result=$$?; \
	      grep -E "^  etb|^(PASS|FAIL) flat" $$out.log; \
	      grep -qE "^(PASS|FAIL) flat" $$out.log || echo "FAIL flat timing $$label $$corner $$mode: no verdict (see $$out.log)"; \
	      if [ $$result -ne 0 ] || ! grep -q "^PASS flat" $$out.log; then status=1; fi; \
	    done; \
	  done; \
	done; \
	exit $$status

# SLVT share of each level and of the whole block, once, since both grades sign off one
# layout; the cell LEFs tell unused spare cells, which are also counted apart
check-slvt:
	@$(PYTHON) scripts/slvt_share.py --top etb --netlist $(TOP_FINAL).v --netlist $(HIST_FINAL).v \
	  --limit-pct $(SLVT_LIMIT_PCT) --grade $(GRADES_LABEL) --lef $(CHECK_LEFS)

# standard-cell power of the idle and one-partition runs against full load, at TT, at each
# grade with the testbench's clk at the grade's period
POWER_OUT ?= $(CHECKS_OUT)/power
POWER_FULL ?= workload
POWER_LIMITS ?= --limit idle $(IDLE_LIMIT_PCT) --limit one_partition $(ONE_PARTITION_LIMIT_PCT)

# the testbench's period alone, for the case in which it differs from the constraints'
POWER_BENCH_PERIOD ?=

# a stored report_power table in place of the tool's, for the case of a bad report
POWER_REPORT ?=

check-power: $(KIT_CELLS)
	@status=0; \
	for grade in $(CHECK_GRADES); do \
	  $(call grade_settings,power); \
	  ETB_GRADE=$$grade FLAT_TOP=etb FLAT_BLOCK=etb_hist FLAT_LIBS="$(call check_libs,TT)" \
	  FLAT_NETLISTS="$(HIST_FINAL).v $(TOP_FINAL).v" FLAT_SPEF="$(TOP_FINAL).spef" FLAT_BLOCK_SPEF="$(HIST_FINAL).spef" \
	  FLAT_SDC=constraints/etb.func.sdc POWER_MIN_COVERAGE_PCT=95 POWER_REPORT="$(POWER_REPORT)" \
	  $(PYTHON) scripts/power_ratio.py --out $(POWER_OUT)/$$grade --grade $$grade --period-ns $(or $(POWER_BENCH_PERIOD),$$period) \
	    --top etb --netlist $(TOP_FINAL).v --netlist $(HIST_FINAL).v \
	    --rtl $(GATE_MODEL) $(MACRO_MODELS) $(CHECK_RTL) $(BENCH_FILES) tests/power_harness.sv \
	    --gates $(MACRO_MODELS) $(KIT_CELLS) $(HIST_FINAL).v $(TOP_FINAL).v $(BENCH_FILES) tests/power_harness.sv \
	    --rtl-sim "$(SIM_POWER_RTL)" --gate-sim "$(SIM_POWER_GATES)" --power "$(PNR_CHECK) scripts/power_report.tcl" \
	    --full $(POWER_FULL) $(POWER_LIMITS) || status=1; \
	done; \
	exit $$status

# summed static drop of the top and a partition at 1.25 times full load, from each
# grade's whole sign-off runs
check-ir:
	@status=0; \
	for grade in $(CHECK_GRADES); do \
	  $(call grade_settings,ir sum); \
	  $(PYTHON) scripts/ir_sum.py --grade $$grade --level $(SIGNOFF_RUNS)/etb$$suffix/report.json $(TOP_FINAL).def \
	    --level $(SIGNOFF_RUNS)/etb_hist$$suffix/report.json $(HIST_FINAL).def \
	    --scale $(IR_LOAD_SCALE) --limit-pct $(IR_LIMIT_PCT) || status=1; \
	done; \
	exit $$status

# partition utilization and the channels between partitions
FIT_PARTITION_DB ?= $(HIST_FINAL).odb
FIT_TOP_DB ?= $(TOP_FINAL).odb
check-partition-fit:
	@mkdir -p $(CHECKS_OUT)/partition_fit
	@FIT_LEVEL=partition FIT_DB=$(FIT_PARTITION_DB) FIT_TARGET_PCT=$(PARTITION_UTILIZATION_PCT) \
	  FIT_TOLERANCE_PCT=$(UTILIZATION_TOLERANCE_PCT) \
	  $(PNR_CHECK) scripts/partition_fit.tcl > $(CHECKS_OUT)/partition_fit/partition.log 2>&1; status=$$?; \
	  grep -E "^  |^(PASS|FAIL) partition" $(CHECKS_OUT)/partition_fit/partition.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS partition" $(CHECKS_OUT)/partition_fit/partition.log; then exit 1; fi
	@FIT_LEVEL=top FIT_DB=$(FIT_TOP_DB) FIT_PARTITION_CELL=etb_hist FIT_CHANNEL_MAX_UM=$(CHANNEL_LIMIT_UM) \
	  $(PNR_CHECK) scripts/partition_fit.tcl > $(CHECKS_OUT)/partition_fit/top.log 2>&1; status=$$?; \
	  grep -E "^  |^(PASS|FAIL) partition" $(CHECKS_OUT)/partition_fit/top.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS partition" $(CHECKS_OUT)/partition_fit/top.log; then exit 1; fi

# each check once on a bad input from tests/cases, where it must fail for the reason named
CASES_OUT = $(CHECKS_OUT)/cases
expect_fail = if $(1) > $(CASES_OUT)/$(2).log 2>&1; then \
    echo "FAIL case $(2): the check passed on a bad input"; exit 1; \
  elif grep -q "^FAIL.*$(3)" $(CASES_OUT)/$(2).log; then \
    echo "PASS case $(2): $$(grep -m1 '^FAIL.*$(3)' $(CASES_OUT)/$(2).log)"; \
  else \
    echo "FAIL case $(2): the check did not fail with '$(3)' (see $(CASES_OUT)/$(2).log)"; exit 1; \
  fi

own-check-cases-ci:
	@mkdir -p $(CASES_OUT)
	@rm -rf $(CASES_OUT)/rtl && cp -r $(RTL_DIR) $(CASES_OUT)/rtl && \
	  patch -s -p1 -d $(CASES_OUT) < tests/cases/xprop_tbl_valid_without_reset.patch
	@$(call expect_fail,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-xprop XPROP_RTL_DIR=$(CASES_OUT)/rtl XPROP_OUT=$(CASES_OUT)/xprop,xprop,unknown control outputs)
	@$(call expect_fail,$(PYTHON) scripts/slvt_share.py --top etb --netlist tests/cases/slvt_heavy.v --limit-pct $(SLVT_LIMIT_PCT) \
	  --grade $(GRADES_LABEL),slvt,SLVT share over)
	@$(call expect_fail,$(PYTHON) scripts/slvt_share.py --top etb --netlist tests/cases/slvt_partition_heavy_top.v \
	  --netlist tests/cases/slvt_partition_heavy.v --limit-pct $(SLVT_LIMIT_PCT) --grade $(GRADES_LABEL),slvt_partition,SLVT share over $(SLVT_LIMIT_PCT)%: etb_hist [0-9.]*%$$)
	@$(call expect_fail,$(PYTHON) scripts/ir_sum.py --grade 1300 --level tests/cases/ir_top_report.json tests/cases/ir_layout.def \
	  --level tests/cases/ir_partition_report.json tests/cases/ir_layout.def --scale $(IR_LOAD_SCALE) --limit-pct $(IR_LIMIT_PCT),ir,summed drop over)
	@$(call expect_fail,$(PYTHON) scripts/ir_sum.py --grade 1300 --level tests/cases/ir_top_report.json tests/cases/ir_layout.def \
	  --level tests/cases/ir_partition_missing.json tests/cases/ir_layout.def --scale $(IR_LOAD_SCALE) --limit-pct $(IR_LIMIT_PCT),ir_missing,cannot read the drop)

# a report without the Clock row must fail the split, not read it as zero
check-power-split-case: $(KIT_CELLS)
	@mkdir -p $(CASES_OUT)
	@! grep -q '^Clock ' tests/cases/power_report_no_clock.txt || { echo "FAIL case power_split: tests/cases/power_report_no_clock.txt has a Clock row"; exit 1; }
	@$(call expect_fail,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-power CHECK_GRADES=1300 POWER_OUT=$(CASES_OUT)/power_split \
	  POWER_REPORT=tests/cases/power_report_no_clock.txt POWER_FULL=idle POWER_LIMITS="--limit one_partition $(ONE_PARTITION_LIMIT_PCT)",power_split,idle: report_power gives no Clock row)

# shift mode with clock gates that pass no edge, which leaves the registers behind them
# without a clock
check-flat-timing-gates-case:
	@mkdir -p $(CASES_OUT)
	@sed -f tests/cases/flat_timing_gates_closed.sed $(FLAT_SDC_SHIFT) > $(CASES_OUT)/gates_closed.sdc
	@! cmp -s $(FLAT_SDC_SHIFT) $(CASES_OUT)/gates_closed.sdc || { echo "FAIL case flat_timing_gates: tests/cases/flat_timing_gates_closed.sed changed nothing"; exit 1; }
	@$(call expect_fail,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-flat-timing FLAT_SDC_SHIFT=$(CASES_OUT)/gates_closed.sdc \
	  FLAT_MODES=shift FLAT_CORNERS=FF FLAT_OUT=$(CASES_OUT)/flat_timing_gates,flat_timing_gates,flat timing $(GRADES_LABEL) FF shift: [0-9]* of [0-9]* register clock pins have no clock in shift mode)

own-check-cases: own-check-cases-ci check-ir-stated-cases check-ir-estimate-cases check-view-timing-cases check-bist-gates-case check-power-split-case \
  check-flat-timing-gates-case $(KIT_CELLS)
	@$(PYTHON) tests/cases/cut_scan_chain.py --netlist $(HIST_FINAL).v --top etb_hist --chain 3 --pin SI --out $(CASES_OUT)/cut_chain.v
	@$(call expect_fail,$(PYTHON) scripts/scan_chains.py --top etb_hist --netlist $(CASES_OUT)/cut_chain.v --cells $(KIT_CELLS) \
	  --models $(MACRO_MODELS) --simulator "$(SIM_SHIFT)" --out $(CASES_OUT)/scan,scan,chain 3 has no successor)
	@$(PYTHON) tests/cases/cut_scan_chain.py --netlist $(HIST_FINAL).v --top etb_hist --chain 5 --pin SE --out $(CASES_OUT)/stuck_enable.v
	@$(call expect_fail,$(PYTHON) scripts/scan_chains.py --top etb_hist --netlist $(CASES_OUT)/stuck_enable.v --cells $(KIT_CELLS) \
	  --models $(MACRO_MODELS) --simulator "$(SIM_SHIFT)" --out $(CASES_OUT)/scan_enable,scan_enable,chain 5 shifts wrong data)
	@sed -f tests/cases/flat_timing_short_period.sed constraints/etb.func.sdc > $(CASES_OUT)/short_period.sdc
	@! cmp -s constraints/etb.func.sdc $(CASES_OUT)/short_period.sdc || { echo "FAIL case flat_timing: tests/cases/flat_timing_short_period.sed changed nothing"; exit 1; }
	@$(call expect_fail,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-flat-timing FLAT_SDC_FUNC=$(CASES_OUT)/short_period.sdc \
	  FLAT_MODES=func FLAT_CORNERS=FF CHECK_GRADES=1300 CHECKS_OUT=$(CASES_OUT),flat_timing,flat timing 1300 FF func: clk 500 ps, setup WNS -)
	@$(call expect_fail,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-power CHECK_GRADES=1300 POWER_OUT=$(CASES_OUT)/power \
	  POWER_FULL=idle POWER_LIMITS="--limit workload $(IDLE_LIMIT_PCT)",power,power 1300: workload [0-9.]*% of idle)
	@$(call expect_fail,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-power CHECK_GRADES=1300 POWER_OUT=$(CASES_OUT)/power_period \
	  POWER_BENCH_PERIOD=0.833 POWER_FULL=idle POWER_LIMITS="--limit one_partition $(ONE_PARTITION_LIMIT_PCT)",power_period,the constraints give clk 769 ps)
	@$(call expect_fail,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-partition-fit FIT_PARTITION_DB=$(BUILD)/etb_hist/2_floorplan.odb \
	  CHECKS_OUT=$(CASES_OUT),partition_fit,is not placed)

# the cheap part runs in continuous integration
ci: own-checks-ci

include scripts/views.mk
include scripts/bist.mk

# the layout pictures committed in runs/, from the final databases and the top's placement,
# and the top's spare groups on its macros
IMAGE_OPENROAD ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit
image_lefs = $(TECH_LEF) $(CELL_LEFS) $(foreach m,$($(1)_MACROS),$(KIT_LEF)/$(m).lef) $(foreach h,$($(1)_HARD),$(BUILD)/$(h)/$(h).lef)

.PHONY: pictures
pictures:
	@IMAGE_KIND=final IMAGE_LEFS="$(call image_lefs,etb_hist)" IMAGE_DEF=$(BUILD)/etb_hist/7_eco.def IMAGE_WIDTH=600 \
	  IMAGE_PNG=runs/etb_hist.png $(IMAGE_OPENROAD) scripts/layout_image.tcl > $(BUILD)/etb_hist/image.log 2>&1
	@IMAGE_KIND=final IMAGE_LEFS="$(call image_lefs,etb)" IMAGE_DEF=$(BUILD)/etb/7_eco.def IMAGE_WIDTH=1000 \
	  IMAGE_PNG=runs/etb.png $(IMAGE_OPENROAD) scripts/layout_image.tcl > $(BUILD)/etb/image.log 2>&1
	@IMAGE_KIND=grid IMAGE_LEFS="$(call image_lefs,etb)" IMAGE_DEF=$(BUILD)/etb/3_place.def IMAGE_WIDTH=1000 \
	  IMAGE_PNG=runs/etb_grid.png $(IMAGE_OPENROAD) scripts/layout_image.tcl > $(BUILD)/etb/image_grid.log 2>&1
	@$(PYTHON) scripts/spare_picture_def.py --def $(BUILD)/etb_spare/9_spare.def --keep fakeram etb_hist --out $(BUILD)/etb_spare/picture.def
	@IMAGE_KIND=spare IMAGE_LEFS="$(call image_lefs,etb)" IMAGE_DEF=$(BUILD)/etb_spare/picture.def IMAGE_WIDTH=2400 \
	  IMAGE_PNG=runs/etb_spare.png $(IMAGE_OPENROAD) scripts/layout_image.tcl > $(BUILD)/etb_spare/image.log 2>&1
	@ls -l runs/etb_hist.png runs/etb.png runs/etb_grid.png runs/etb_spare.png

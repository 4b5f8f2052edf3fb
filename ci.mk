SIGNOFF ?= signoff
CI_CORES ?= 8
CI_FUNCTION := lock,design,bench,coverage,mutants
comma := ,

# the sign-off configurations read their files from build/, so these runs need BUILD=build
CI_SIGNOFF := build/signoff/ci
CI_GOALS := ci ci-function ci-early function-etb_hist function-etb function-etb_1300 function-etb_eco function-etb_eco_1300 function-etb_metal function-etb_metal_1300 \
  function-etb_1400 function-etb_1400_lp early-etb_hist early-etb early-etb_hist_1400 early-etb_1400 early-etb_hist_1400_lp early-etb_1400_lp
ifneq ($(filter $(CI_GOALS),$(MAKECMDGOALS)),)
ifneq ($(BUILD),build)
$(error the sign-off configurations read build/, so run $(filter $(CI_GOALS),$(MAKECMDGOALS)) with BUILD=build)
endif
endif

.PHONY: ci-function ci-equiv ci-early function-etb_hist function-etb function-etb_1300 function-etb_eco function-etb_eco_1300 function-etb_metal function-etb_metal_1300 \
  function-etb_1400 early-etb_hist early-etb ci-top-synth ci-place-1400 early-etb_hist_1400 early-etb_1400

# $(1) configuration, $(2) output folder, $(3) what to judge. A run passes with exit 0
# and a last line of SIGNOFF PASS, PARTIAL or OPEN.
define signoff_ci
	@mkdir -p $(dir $(2))
	@$(SIGNOFF) run $(1) -j $(CI_CORES) --out $(2) $(3) > $(2).log 2>&1; status=$$?; \
	  verdict=$$(grep -v '^[[:space:]]*$$' $(2).log | tail -n 1); \
	  echo "$(1) $(3): $${verdict:-no output} (exit $$status)"; \
	  case "$$verdict" in \
	    "SIGNOFF PASS"*|"SIGNOFF PARTIAL"*|"SIGNOFF OPEN"*) [ $$status -eq 0 ] && exit 0;; \
	  esac; \
	  grep -E "FAIL|ERROR|Error" $(2).log | head -40; \
	  echo "FAIL $(1) $(3) (see $(2).log)"; exit 1
endef

# function checks of both levels
function-etb_hist:
	$(call signoff_ci,signoff/etb_hist.toml,$(CI_SIGNOFF)/etb_hist.function,--only $(CI_FUNCTION))

# Release 1.1's top differs from release 1.2's in the APB unit alone, whose patched copy
# has coverage and mutants below, so CI runs release 1.1's bench without them; make
# signoff still runs both in full.
function-etb:
	$(call signoff_ci,signoff/etb.toml,$(CI_SIGNOFF)/etb.function,--only lock$(comma)design$(comma)bench)

# the testbench at the 1.3 GHz grade's period, its reset tests among them
function-etb_1300:
	$(call signoff_ci,signoff/etb_1300.toml,$(CI_SIGNOFF)/etb_1300.function,--only lock$(comma)design$(comma)bench)

# Release 1.2's bench on its patched copies. Release 1.4's patched copies differ from them
# in the APB and reset units and the top, and carry coverage below, so CI runs release
# 1.2's bench without coverage and mutants; make signoff still runs both in full.
function-etb_eco: eco-sources
	$(call signoff_ci,signoff/etb_eco.toml,$(CI_SIGNOFF)/etb_eco.function,--only lock$(comma)design$(comma)bench)

function-etb_eco_1300: eco-sources
	$(call signoff_ci,signoff/etb_eco_1300.toml,$(CI_SIGNOFF)/etb_eco_1300.function,--only lock$(comma)design$(comma)bench)

# release 1.4's bench on its patched copies with coverage; its mutants run in make signoff
function-etb_metal: metal-sources
	$(call signoff_ci,signoff/etb_metal.toml,$(CI_SIGNOFF)/etb_metal.function,--only lock$(comma)design$(comma)bench$(comma)coverage)

function-etb_metal_1300: metal-sources
	$(call signoff_ci,signoff/etb_metal_1300.toml,$(CI_SIGNOFF)/etb_metal_1300.function,--only lock$(comma)design$(comma)bench)

# Release 2.0's bench at 0.714 ns on its patched copies. The partition's configuration runs
# the same twelve runs on the same copies, so CI runs them once, through the top's.
function-etb_1400: derivative-sources
	$(call signoff_ci,signoff/etb_1400.toml,$(CI_SIGNOFF)/etb_1400.function,--only lock$(comma)design$(comma)bench)

# Release 2.1's bench at 0.714 ns on its patched copies, through the top's configuration as
# for release 2.0
function-etb_1400_lp: lowpower-sources
	$(call signoff_ci,signoff/etb_1400_lp.toml,$(CI_SIGNOFF)/etb_1400_lp.function,--only lock$(comma)design$(comma)bench)

# CI runs the partition's bench, release 1.1's locked bench at 1.2 GHz, release 1.4's at
# 1.2 GHz and release 2.1's at 1.4 GHz. Release 1.1's at 1.3 GHz and release 1.2's at both
# grades took 8 of CI's 28 minutes (run ci-metal-1), release 1.4's at 1.3 GHz gave its
# place to release 2.0's, and release 2.0's to release 2.1's, so these run in make signoff only.
ci-function: function-etb_hist function-etb function-etb_metal function-etb_1400_lp

# the placed partition against its RTL
ci-equiv: equiv-etb_hist equiv-case-etb_hist

# constraints of both levels before routing
early-etb_hist: place-etb_hist
	$(call signoff_ci,signoff/etb_hist.toml,$(CI_SIGNOFF)/etb_hist.early,--early $(BUILD)/etb_hist/3_place.def)

# the top is synthesized against views of the placed partition, since CI stops there
ci-top-synth: place-etb_hist
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory HIST_VIEW_STAGE=3_place abstract-etb_hist synth-etb

early-etb: ci-top-synth
	$(call signoff_ci,signoff/etb.toml,$(CI_SIGNOFF)/etb.early,--early $(BUILD)/etb/1_synth.v)

# Release 2.0's levels through placement, the top on the partition's placed views. Their pins
# are copied from release 1.3's partition abstract and release 1.4's top abstract, whose
# layouts CI does not build. No release after 1.1 moved a pin, so CI copies them from the
# abstracts of release 1.1's placed levels instead, the top's placed here for that alone.
ci-place-1400: ci-top-synth
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory HIST_VIEW_STAGE=3_place etb_VIEW_STAGE=3_place \
	  DERIVATIVE_HIST_VIEW_STAGE=3_place etb_hist_PIN_REFERENCE=$(BUILD)/etb_hist/etb_hist.lef etb_PIN_REFERENCE=$(BUILD)/etb/etb.lef \
	  place-etb_hist_1400 place-etb_1400

early-etb_hist_1400: ci-place-1400
	$(call signoff_ci,signoff/etb_hist_1400.toml,$(CI_SIGNOFF)/etb_hist_1400.early,--early $(DERIVATIVE_HIST)/3_place.def)

early-etb_1400: ci-place-1400
	$(call signoff_ci,signoff/etb_1400.toml,$(CI_SIGNOFF)/etb_1400.early,--early $(DERIVATIVE_TOP)/3_place.def)

# Release 2.1's levels through placement, as release 2.0's above, which they replace in CI
ci-place-lp: ci-top-synth
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory HIST_VIEW_STAGE=3_place etb_VIEW_STAGE=3_place \
	  LP_HIST_VIEW_STAGE=3_place etb_hist_PIN_REFERENCE=$(BUILD)/etb_hist/etb_hist.lef etb_PIN_REFERENCE=$(BUILD)/etb/etb.lef \
	  place-etb_hist_lp place-etb_lp

early-etb_hist_1400_lp: ci-place-lp
	$(call signoff_ci,signoff/etb_hist_1400_lp.toml,$(CI_SIGNOFF)/etb_hist_1400_lp.early,--early $(LP_HIST)/3_place.def)

early-etb_1400_lp: ci-place-lp
	$(call signoff_ci,signoff/etb_1400_lp.toml,$(CI_SIGNOFF)/etb_1400_lp.early,--early $(LP_TOP)/3_place.def)

# the placed partition of release 2.1 against its patched RTL, with its synthesis's hints
ci-equiv-lp: ci-place-lp
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory LP_HIST_VIEW_STAGE=3_place \
	  etb_hist_PIN_REFERENCE=$(BUILD)/etb_hist/etb_hist.lef equiv-etb_hist_lp equiv-case-etb_hist_lp

ci-early: early-etb_hist early-etb early-etb_hist_1400_lp early-etb_1400_lp

# Floorplan and scan targets of release 2.0's placed levels, read as they stand. Unused
# spare flops stand apart from the chains.
FLOORPLAN_1400_OUT ?= $(BUILD)/checks_1400/floorplan
.PHONY: check-etb_hist_1400 check-etb_1400 check-floorplan-1400-case ci-flow-1400

# $(1) level, $(2) folder that holds its 3_place.odb, $(3) log
derivative_floorplan_check = $(call derivative_env,$(1)) FLOW_BUILD=$(2) $(PNR) -log $(3) scripts/check_floorplan.tcl

check-etb_hist_1400 check-etb_1400: check-%_1400:
	@mkdir -p $(FLOORPLAN_1400_OUT)
	@$(call derivative_floorplan_check,$*,$(derivative_build_$*),$(FLOORPLAN_1400_OUT)/$*.log) > /dev/null 2>&1 \
	  || { grep -E "^  |FAIL|^Error" $(FLOORPLAN_1400_OUT)/$*.log | grep -v "^  chain"; exit 1; }
	@grep -E "^(PASS|FAIL)" $(FLOORPLAN_1400_OUT)/$*.log

# the placed partition with one spare flop clocked, so used, and on no chain
check-floorplan-1400-case: CASES_OUT = $(FLOORPLAN_1400_OUT)/cases
check-floorplan-1400-case:
	@mkdir -p $(CASES_OUT)
	@CASE_SOURCE=$(DERIVATIVE_HIST)/3_place.odb CASE_OUT=$(CASES_OUT)/used_spare/3_place.odb \
	  $(PNR) -log $(CASES_OUT)/used_spare.log tests/cases/use_spare_clock.tcl > /dev/null 2>&1 \
	  || { grep -E "^case|ERROR|^Error" $(CASES_OUT)/used_spare.log; echo "FAIL case floorplan_1400: no used spare made"; exit 1; }
	@$(call expect_fail,$(call derivative_floorplan_check,etb_hist,$(CASES_OUT)/used_spare,$(CASES_OUT)/used_spare/check.log),floorplan_1400,scan: 1 faults)

ci-flow-1400: ci-place-1400
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-etb_hist_1400 check-etb_1400 check-floorplan-1400-case

# the same on release 2.1's placed levels, which CI checks in place of release 2.0's
FLOORPLAN_LP_OUT ?= $(BUILD)/checks_lp/floorplan
.PHONY: check-etb_hist_lp check-etb_lp check-floorplan-lp-case ci-flow-lp ci-place-lp ci-equiv-lp
lp_floorplan_check = $(call lp_env,$(1)) FLOW_BUILD=$(2) $(PNR) -log $(3) scripts/check_floorplan.tcl

check-etb_hist_lp check-etb_lp: check-%_lp:
	@mkdir -p $(FLOORPLAN_LP_OUT)
	@$(call lp_floorplan_check,$*,$(lp_build_$*),$(FLOORPLAN_LP_OUT)/$*.log) > /dev/null 2>&1 \
	  || { grep -E "^  |FAIL|^Error" $(FLOORPLAN_LP_OUT)/$*.log | grep -v "^  chain"; exit 1; }
	@grep -E "^(PASS|FAIL)" $(FLOORPLAN_LP_OUT)/$*.log

check-floorplan-lp-case: CASES_OUT = $(FLOORPLAN_LP_OUT)/cases
check-floorplan-lp-case:
	@mkdir -p $(CASES_OUT)
	@CASE_SOURCE=$(LP_HIST)/3_place.odb CASE_OUT=$(CASES_OUT)/used_spare/3_place.odb \
	  $(PNR) -log $(CASES_OUT)/used_spare.log tests/cases/use_spare_clock.tcl > /dev/null 2>&1 \
	  || { grep -E "^case|ERROR|^Error" $(CASES_OUT)/used_spare.log; echo "FAIL case floorplan_lp: no used spare made"; exit 1; }
	@$(call expect_fail,$(call lp_floorplan_check,etb_hist,$(CASES_OUT)/used_spare,$(CASES_OUT)/used_spare/check.log),floorplan_lp,scan: 1 faults)

ci-flow-lp: ci-place-lp
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory LP_HIST_VIEW_STAGE=3_place \
	  etb_hist_PIN_REFERENCE=$(BUILD)/etb_hist/etb_hist.lef etb_PIN_REFERENCE=$(BUILD)/etb/etb.lef \
	  check-etb_hist_lp check-etb_lp check-floorplan-lp-case

# the 1.3 GHz design descriptions against their generator, and a stale one that it must refuse
GRADED_DESIGNS := etb etb_hist etb_eco
.PHONY: ci-grade-designs ci-grade-designs-case
ci-grade-designs:
	@$(PYTHON) scripts/eco_design.py designs/etb.json designs/etb_eco.json --check
	@for design in $(GRADED_DESIGNS); do \
	  $(PYTHON) scripts/grade_design.py designs/$$design.json designs/$${design}_1300.json --check || exit 1; \
	done

ci-grade-designs-case:
	@mkdir -p $(CASES_OUT)
	@sed -f tests/cases/grade_design_stale.sed designs/etb_1300.json > $(CASES_OUT)/etb_1300.json
	@! cmp -s designs/etb_1300.json $(CASES_OUT)/etb_1300.json || { echo "FAIL case grade_design: tests/cases/grade_design_stale.sed changed nothing"; exit 1; }
	@$(call expect_fail,$(PYTHON) scripts/grade_design.py designs/etb.json $(CASES_OUT)/etb_1300.json --check,grade_design,differs from designs/etb.json)

# release 1.3's configurations and design descriptions, which repeat the released ones,
# and a stale description that the generator must refuse
SPARE_CONFIGS := etb_hist_spare etb_hist_spare_1300 etb_spare etb_spare_1300
.PHONY: ci-spare-designs ci-spare-designs-case
ci-spare-designs:
	@mkdir -p $(CI_SIGNOFF)
	@$(PYTHON) scripts/spare_design.py --check
	@for config in $(SPARE_CONFIGS); do \
	  $(SIGNOFF) validate signoff/$$config.toml > $(CI_SIGNOFF)/$$config.validate.log 2>&1 \
	    || { cat $(CI_SIGNOFF)/$$config.validate.log; echo "FAIL signoff/$$config.toml does not validate"; exit 1; }; \
	  echo "PASS signoff/$$config.toml validates"; \
	done

ci-spare-designs-case:
	@mkdir -p $(CASES_OUT)
	@sed -f tests/cases/grade_design_stale.sed designs/etb_spare_1300.json > $(CASES_OUT)/etb_spare_1300.json
	@! cmp -s designs/etb_spare_1300.json $(CASES_OUT)/etb_spare_1300.json || { echo "FAIL case spare_design: tests/cases/grade_design_stale.sed changed nothing"; exit 1; }
	@$(call expect_fail,$(PYTHON) scripts/spare_design.py --pair designs/etb_eco_1300.json $(CASES_OUT)/etb_spare_1300.json --check,spare_design,differs from designs/etb_eco_1300.json)

# release 1.4's configurations, which the design descriptions' check above does not read
METAL_CONFIGS := etb_metal etb_metal_1300
.PHONY: ci-metal-configs
ci-metal-configs:
	@mkdir -p $(CI_SIGNOFF)
	@for config in $(METAL_CONFIGS); do \
	  $(SIGNOFF) validate signoff/$$config.toml > $(CI_SIGNOFF)/$$config.validate.log 2>&1 \
	    || { cat $(CI_SIGNOFF)/$$config.validate.log; echo "FAIL signoff/$$config.toml does not validate"; exit 1; }; \
	  echo "PASS signoff/$$config.toml validates"; \
	done

ci: ci-function ci-equiv ci-equiv-lp ci-early ci-flow-lp proofs proof-cases sim-lanes4 sim-reset-length sim-reset-length-case ci-grade-designs ci-grade-designs-case sim-cases-eco \
  ci-spare-designs ci-spare-designs-case ci-metal-configs sim-cases-metal

# writes the ECO's, the 1.3 GHz and the spare design descriptions anew from the release's
.PHONY: grade-designs spare-designs
grade-designs:
	@$(PYTHON) scripts/eco_design.py designs/etb.json designs/etb_eco.json
	@for design in $(GRADED_DESIGNS); do \
	  $(PYTHON) scripts/grade_design.py designs/$$design.json designs/$${design}_1300.json || exit 1; \
	done

spare-designs: grade-designs
	@$(PYTHON) scripts/spare_design.py

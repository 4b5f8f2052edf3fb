# flat timing of release 1.1's top and of the release 1.2 ECO, compared endpoint by endpoint
FLAT_COMPARE_OUT ?= $(BUILD)/checks/flat_compare
FLAT_COMPARE_RELEASE ?= $(BUILD)/etb/7_eco
FLAT_COMPARE_ECO ?= $(BUILD)/etb_eco/8_event
FLAT_COMPARE_MAX_LOSS_PS ?= 5

# a loss counts only where less than 50 ps are left, over twice the 19 ps by which the flat
# check and sign-off differ on one path (run tans-gap-1). Larger losses with more left are
# listed: most come from loads that the ECO adds to APB registers, whose paths have
# nanoseconds to spare.
FLAT_COMPARE_GUARD_PS ?= 50

# the ECO's own endpoints, which may move by any amount: the new event flop, the read
# data and error bits that it feeds, and the pready register, whose scan input it now drives
FLAT_COMPARE_CHANGED ?= u_apb.core_reset_seen* u_apb.apb_prdata[0]* u_apb.apb_pslverr* u_apb.rst_logic_n*/SI
flat_compare_options = --max-loss-ps $(FLAT_COMPARE_MAX_LOSS_PS) --guard-ps $(FLAT_COMPARE_GUARD_PS) $(foreach pattern,$(FLAT_COMPARE_CHANGED),--changed '$(pattern)')

.PHONY: check-flat-compare check-flat-compare-case

# both layouts are timed in full before any pair is compared, and every pair is compared
check-flat-compare:
	@rm -rf $(FLAT_COMPARE_OUT)/release $(FLAT_COMPARE_OUT)/eco $(FLAT_COMPARE_OUT)/compare
	@mkdir -p $(FLAT_COMPARE_OUT)/compare
	@status=0; \
	for layout in release eco; do \
	  case $$layout in release) final=$(FLAT_COMPARE_RELEASE);; eco) final=$(FLAT_COMPARE_ECO);; esac; \
	  echo "flat timing of the $$layout, $$final"; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-flat-timing TOP_FINAL=$$final \
	    FLAT_SPEF=$$final.spef CHECKS_OUT=$(FLAT_COMPARE_OUT)/$$layout FLAT_OUT=$(FLAT_COMPARE_OUT)/$$layout \
	    FLAT_ENDPOINTS_DIR=$(FLAT_COMPARE_OUT)/$$layout/endpoints || status=1; \
	done; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    case $$mode in func) grades="$(CHECK_GRADES)";; *) grades=-;; esac; \
	    for grade in $$grades; do \
	      if [ $$grade = - ]; then name=$$corner.$$mode; label=$(GRADES_LABEL); else name=$$corner.$$mode.$$grade; label=$$grade; fi; \
	      out=$(FLAT_COMPARE_OUT)/compare/$$name; \
	      $(PYTHON) scripts/flat_compare.py --release $(FLAT_COMPARE_OUT)/release/endpoints/$$name.tsv \
	        --eco $(FLAT_COMPARE_OUT)/eco/endpoints/$$name.tsv --grade $$label --corner $$corner --mode $$mode \
	        $(flat_compare_options) --summary $$out.summary.tsv --moved $$out.moved.tsv > $$out.log 2>&1; \
	      result=$$?; \
	      cat $$out.log; \
	      if [ $$result -ne 0 ] || ! grep -q "^PASS flat compare" $$out.log; then \
	        grep -q "^FAIL flat compare" $$out.log || echo "FAIL flat compare $$label $$corner $$mode: no verdict (see $$out.log)"; \
	        status=1; \
	      fi; \
	    done; \
	  done; \
	done; \
	summaries=$$(ls $(FLAT_COMPARE_OUT)/compare/*.summary.tsv 2>/dev/null); \
	if [ -n "$$summaries" ]; then \
	  { head -n 1 $$(echo $$summaries | cut -d' ' -f1); tail -q -n +2 $$summaries; } > $(FLAT_COMPARE_OUT)/summary.tsv; \
	fi; \
	exit $$status

# the ECO's endpoints against a copy of themselves with one partition register's setup
# slack lowered by 20 ps to under the guard, and against an empty file
FLAT_COMPARE_CASE := SS.func.1300
check-flat-compare-case: CASES_OUT = $(FLAT_COMPARE_OUT)/cases
check-flat-compare-case:
	@mkdir -p $(CASES_OUT)
	@awk -f tests/cases/flat_compare_lower_slack.awk $(FLAT_COMPARE_OUT)/eco/endpoints/$(FLAT_COMPARE_CASE).tsv \
	  > $(CASES_OUT)/lowered.tsv || { echo "FAIL case flat_compare: no endpoint of $(FLAT_COMPARE_CASE) to lower, run check-flat-compare first"; exit 1; }
	@$(call expect_fail,$(PYTHON) scripts/flat_compare.py --release $(FLAT_COMPARE_OUT)/eco/endpoints/$(FLAT_COMPARE_CASE).tsv \
	  --eco $(CASES_OUT)/lowered.tsv --grade 1300 --corner SS --mode func $(flat_compare_options),flat_compare,flat compare 1300 SS func: 1 endpoint loses more than $(FLAT_COMPARE_MAX_LOSS_PS) ps with less than $(FLAT_COMPARE_GUARD_PS) ps left. worst setup [0-9.]* ps at u_hist0/)
	@: > $(CASES_OUT)/empty.tsv
	@$(call expect_fail,$(PYTHON) scripts/flat_compare.py --release $(FLAT_COMPARE_OUT)/eco/endpoints/$(FLAT_COMPARE_CASE).tsv \
	  --eco $(CASES_OUT)/empty.tsv --grade 1300 --corner SS --mode func $(flat_compare_options),flat_compare_empty,endpoint file $(CASES_OUT)/empty.tsv is empty)

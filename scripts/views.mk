# the top timed on the partition's timing views against flat timing, one corner and mode a
# session: the functional mode at each grade, and the shift mode once and without a grade
VIEW_TIMING_OUT ?= $(CHECKS_OUT)/view_timing
VIEW_TIMING_CORNERS ?= SS TT FF
VIEW_TIMING_MODES ?= func shift
HIST_VIEW_DIR ?= $(BUILD)/etb_hist
VIEW_TIMING_TOLERANCE_PS := 3

.PHONY: check-view-timing check-view-timing-cases pin-table

check-view-timing:
	@status=0; cases=; \
	for corner in $(VIEW_TIMING_CORNERS); do \
	  case $$corner in \
	    SS) libs="$(call check_libs,SS)"; view=slow;; \
	    TT) libs="$(call check_libs,TT)"; view=typical;; \
	    FF) libs="$(call check_libs,FF)"; view=fast;; \
	  esac; \
	  for mode in $(VIEW_TIMING_MODES); do \
	    case $$mode in func) sdc=$(FLAT_SDC_FUNC); grades="$(CHECK_GRADES)";; shift) sdc=$(FLAT_SDC_SHIFT); grades=-;; \
	      *) echo "FAIL view timing $$corner $$mode: no such mode"; status=1; continue;; esac; \
	    for grade in $$grades; do \
	      if [ $$grade = - ]; then name=$$corner.$$mode; label=$(GRADES_LABEL); setting="-u ETB_GRADE"; \
	      else $(call grade_settings,view timing); name=$$corner.$$mode.$$grade; label=$$grade; setting=ETB_GRADE=$$grade; fi; \
	      out=$(VIEW_TIMING_OUT)/$$name; \
	      mkdir -p $$out; \
	      export FLAT_GRADE=$$label FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_TOP=etb FLAT_BLOCK=etb_hist FLAT_SDC=$$sdc FLAT_SPEF=$(TOP_FINAL).spef; \
	      env $$setting VIEW_KIND=model VIEW_OUT=$$out/model FLAT_LIBS="$$libs $(HIST_VIEW_DIR)/etb_hist.$$view.lib" \
	        FLAT_NETLISTS="$(TOP_FINAL).v" FLAT_BLOCK_SPEF= \
	        $(PNR_CHECK) scripts/view_timing.tcl > $$out/model.log 2>&1; \
	      if [ $$? -ne 0 ] || ! grep -q "^PASS view timing" $$out/model.log; then \
	        grep "^FAIL" $$out/model.log || echo "FAIL view timing model $$label $$corner $$mode: no verdict (see $$out/model.log)"; \
	        status=1; continue; \
	      fi; \
	      env $$setting VIEW_KIND=flat VIEW_OUT=$$out/flat VIEW_REFERENCE=$$out/model/reference.tsv FLAT_LIBS="$$libs" \
	        FLAT_NETLISTS="$(HIST_FINAL).v $(TOP_FINAL).v" FLAT_BLOCK_SPEF="$(HIST_FINAL).spef" \
	        $(PNR_CHECK) scripts/view_timing.tcl > $$out/flat.log 2>&1; \
	      if [ $$? -ne 0 ] || ! grep -q "^PASS view timing" $$out/flat.log; then \
	        grep "^FAIL" $$out/flat.log || echo "FAIL view timing flat $$label $$corner $$mode: no verdict (see $$out/flat.log)"; \
	        status=1; continue; \
	      fi; \
	      cases="$$cases $$name:$$label"; \
	    done; \
	  done; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	$(PYTHON) scripts/view_timing.py --run $(VIEW_TIMING_OUT) --case $$cases --tolerance-ps $(VIEW_TIMING_TOLERANCE_PS)

# a fast view that carries the slow corner's clock-to-output, as a view written with
# several corners loaded does
check-view-timing-cases:
	@mkdir -p $(CASES_OUT)/slow_as_fast
	@sed -f tests/cases/view_timing_slow_as_fast.sed $(HIST_VIEW_DIR)/etb_hist.slow.lib > $(CASES_OUT)/slow_as_fast/etb_hist.fast.lib
	@! cmp -s $(HIST_VIEW_DIR)/etb_hist.slow.lib $(CASES_OUT)/slow_as_fast/etb_hist.fast.lib \
	  || { echo "FAIL case view_timing: tests/cases/view_timing_slow_as_fast.sed changed nothing"; exit 1; }
	@$(call expect_fail,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-view-timing \
	  HIST_VIEW_DIR=$(CASES_OUT)/slow_as_fast VIEW_TIMING_CORNERS=FF VIEW_TIMING_MODES=func CHECK_GRADES=1300 \
	  VIEW_TIMING_OUT=$(CASES_OUT)/view_timing,view_timing,view timing 1300: [0-9]* port slacks on the .* are optimistic)

# the integration notes' pin table, from the hand-off abstract and the functional
# constraints of every grade, which must time each pin against the same clock
pin-table: handoff-etb
	@$(PYTHON) scripts/pin_table.py --lef $(HANDOFF)/etb/etb.lef --macro etb --sdc $(call handoff_func_sdcs,etb) --doc doc/integration.rst

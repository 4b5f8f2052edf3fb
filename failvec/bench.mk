# the bench's runs and the fail-vector test on both dies' patched RTL at each grade's clk
# period, with the watch on the fail vectors bound into the APB unit, and the test on each
# die's RTL without the mend, where it must fail
FAILVEC_BENCH_OUT ?= $(BUILD)/sim_failvec
failvec_signoff_sources = models/ICGx1_ASAP7_75t_R.sv $(wildcard models/fake*.sv) $(sort $(wildcard $(1)/rtl/etb*.sv)) \
  tb/etb_model_pkg.sv $(1)/tb/etb_tb.sv
failvec_bench_sources = $(call failvec_signoff_sources,$(1)) tests/fail_watch.sv
FAILVEC_BENCH_DIES := metal:0.833 metal:0.769 lp:0.714
FAILVEC_BENCH_TESTS := $(METAL_BENCH_RUNS) bist_reset
failvec_bench_copy_metal = $(FAILVEC_METAL)
failvec_bench_copy_lp = $(FAILVEC_LP)

# $(1) die, $(2) clk period, $(3) run
define failvec_bench_rule
.PHONY: sim-failvec-$(1)-$(2)-$(3)
sim-failvec-$(1)-$(2)-$(3): SIM_OUT = $$(FAILVEC_BENCH_OUT)
sim-failvec-$(1)-$(2)-$(3): failvec-sources
	$$(call sim_run,$(3)_$(1)_$(subst .,,$(2)),$$(call failvec_bench_sources,$$(failvec_bench_copy_$(1))),--top etb_tb $(call metal_bench_args,$(3)) +period_ns=$(2))
endef
$(foreach die,$(FAILVEC_BENCH_DIES),$(foreach run,$(FAILVEC_BENCH_TESTS),$(eval $(call failvec_bench_rule,$(word 1,$(subst :, ,$(die))),$(word 2,$(subst :, ,$(die))),$(run)))))

.PHONY: sim-failvec sim-cases-failvec sim-case-failvec-metal sim-case-failvec-signoff sim-case-failvec-lp
sim-failvec: $(foreach die,$(FAILVEC_BENCH_DIES),$(foreach run,$(FAILVEC_BENCH_TESTS),sim-failvec-$(subst :,-,$(die))-$(run)))

# the mend taken back out of a copy of each die's patched RTL
sim-case-failvec-metal: RTL_DIR = $(FAILVEC_METAL)/rtl
sim-case-failvec-metal: SIM_OUT = $(FAILVEC_BENCH_OUT)/metal
sim-case-failvec-metal: failvec-sources
	$(call sim_case,bench_fail_vectors_reset,$(call failvec_bench_sources,$(FAILVEC_METAL)),--top etb_tb +test=bist_reset +period_ns=0.833,BIST_ACK set without BIST_FAIL)

# the bist run as sign-off runs it, without the watch
sim-case-failvec-signoff: RTL_DIR = $(FAILVEC_METAL)/rtl
sim-case-failvec-signoff: SIM_OUT = $(FAILVEC_BENCH_OUT)/signoff
sim-case-failvec-signoff: failvec-sources
	$(call sim_case,bench_fail_vectors_reset,$(call failvec_signoff_sources,$(FAILVEC_METAL)),--top etb_tb +test=bist +period_ns=0.833,expected while BIST_ACK still stands)

sim-case-failvec-lp: RTL_DIR = $(FAILVEC_LP)/rtl
sim-case-failvec-lp: SIM_OUT = $(FAILVEC_BENCH_OUT)/lp
sim-case-failvec-lp: failvec-sources
	$(call sim_case,bench_fail_vectors_reset,$(call failvec_bench_sources,$(FAILVEC_LP)),--top etb_tb +test=bist_reset +period_ns=0.714,BIST_ACK set without BIST_FAIL)

sim-cases-failvec:
	@status=0; \
	for case in sim-case-failvec-metal sim-case-failvec-signoff sim-case-failvec-lp; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$case || status=1; \
	done; \
	exit $$status

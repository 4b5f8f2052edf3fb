# testbench runs outside sign-off, on the simulator

SIM_OUT ?= $(BUILD)/sim
SIM_THREADS ?= 4
SIM_RUN = $(SIM_EXE) sim --seed 1 --threads $(SIM_THREADS)

TOP_BENCH_SOURCES = models/ICGx1_ASAP7_75t_R.sv $(wildcard models/fake*.sv) $(sort $(wildcard $(RTL_DIR)/etb*.sv)) \
  tb/etb_model_pkg.sv tb/etb_tb.sv
HIST_BENCH_SOURCES = models/ICGx1_ASAP7_75t_R.sv models/fakeregfile_64x64.sv $(sort $(HIST_SOURCES)) tb/etb_hist_tb.sv

.PHONY: sim-lanes4 sim-page-wrap sim-cases

# $(1) run name, $(2) sources, $(3) top and its options. A run passes with exit 0 and BENCH PASS
# as the bench's last line.
define sim_run
	@mkdir -p $(SIM_OUT)/$(1)
	@printf '%s\n' $(2) > $(SIM_OUT)/$(1)/files.f
	@start=$$(date +%s); \
	  $(SIM_RUN) -f $(SIM_OUT)/$(1)/files.f $(3) > $(SIM_OUT)/$(1)/sim.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -E "^FIGURE|BENCH ERROR|wrapped" $(SIM_OUT)/$(1)/sim.log | head -40; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(SIM_OUT)/$(1)/sim.log | tail -n 1); \
	  echo "$(1): $${verdict:-no verdict} in $$seconds s (exit $$status, log $(SIM_OUT)/$(1)/sim.log)"; \
	  [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]
endef

# the partition with four lanes, the lane count set on the simulator's command line
sim-lanes4:
	$(call sim_run,lanes4,$(HIST_BENCH_SOURCES),--top etb_hist_tb -G LANES=4)

# 65,538 pages on one partition, so that the page number wraps from 65,535 to 0
sim-page-wrap:
	$(call sim_run,page_wrap,$(TOP_BENCH_SOURCES),--top etb_tb +test=page_wrap)

# each testbench check once on a bad design from tests/cases, where the run must fail for the
# reason named: $(1) case, $(2) sources after the patched RTL, $(3) top and its options, $(4) text
# of the expected error
CASE_OUT = $(SIM_OUT)/cases

define sim_case
	@rm -rf $(CASE_OUT)/$(1) && mkdir -p $(CASE_OUT)/$(1) && cp -r $(RTL_DIR) $(CASE_OUT)/$(1)/rtl && \
	  patch -s -p1 -d $(CASE_OUT)/$(1) < tests/cases/$(1).patch
	@printf '%s\n' $(patsubst $(RTL_DIR)/%,$(CASE_OUT)/$(1)/rtl/%,$(2)) > $(CASE_OUT)/$(1)/files.f
	@$(SIM_RUN) -f $(CASE_OUT)/$(1)/files.f $(3) > $(CASE_OUT)/$(1)/sim.log 2>&1; \
	  if grep -q "^BENCH PASS" $(CASE_OUT)/$(1)/sim.log; then \
	    echo "FAIL case $(1): the testbench passed on a bad design"; exit 1; \
	  elif grep -q "BENCH ERROR.*$(4)" $(CASE_OUT)/$(1)/sim.log; then \
	    echo "PASS case $(1): $$(grep -m1 'BENCH ERROR.*$(4)' $(CASE_OUT)/$(1)/sim.log | cut -c1-200)"; \
	  else \
	    echo "FAIL case $(1): the testbench did not fail with '$(4)' (see $(CASE_OUT)/$(1)/sim.log)"; exit 1; \
	  fi
endef

sim-cases:
	$(call sim_case,bench_bist_ascending_from_word4,$(TOP_BENCH_SOURCES),--top etb_tb +test=bist,lane macros off their count)
	$(call sim_case,bench_hist_bist_lane6_unchecked,$(TOP_BENCH_SOURCES),--top etb_tb +test=bist,passed with a)
	$(call sim_case,bench_pmerge_leaf_issue_bit5,$(TOP_BENCH_SOURCES),--top etb_tb +test=pages,package-merge pass)
	$(call sim_case,bench_lane_read_on_flag_clear,$(TOP_BENCH_SOURCES),--top etb_tb +test=pages,lane)
	$(call sim_case,bench_busy_with_ack,$(TOP_BENCH_SOURCES),--top etb_tb +test=bist,apb read of 008)
	$(call sim_case,bench_lanes4_second_half_bytes,$(HIST_BENCH_SOURCES),--top etb_hist_tb -G LANES=4,count)
	$(call sim_case,bench_page_number_saturates,$(TOP_BENCH_SOURCES),--top etb_tb +test=page_wrap,page 0 expected)

# the minimum core reset, pulsed at stepped phases against apb_clk at both grades' clk periods
RESET_LENGTH_SOURCES = models/ICGx1_ASAP7_75t_R.sv $(wildcard models/fake*.sv) $(sort $(wildcard $(RTL_DIR)/etb*.sv)) \
  tests/reset_length_tb.sv
RESET_LENGTH_RUN = $(SIM_RUN) --build-threads $(SIM_THREADS) -f $(SIM_OUT)/reset_length/files.f --top reset_length_tb

.PHONY: sim-reset-length sim-reset-length-case

# $(1) run name, $(2) plusargs. A run passes with exit 0 and a PASS line as its verdict.
define reset_length_run
	@mkdir -p $(SIM_OUT)/reset_length/$(1)
	@printf '%s\n' $(RESET_LENGTH_SOURCES) > $(SIM_OUT)/reset_length/files.f
	@$(RESET_LENGTH_RUN) $(2) > $(SIM_OUT)/reset_length/$(1)/sim.log 2>&1; status=$$?; \
	  grep -E "^FIGURE|^ERROR" $(SIM_OUT)/reset_length/$(1)/sim.log | head -40; \
	  verdict=$$(grep -E "^(PASS|FAIL) reset_length" $(SIM_OUT)/reset_length/$(1)/sim.log | tail -n 1); \
	  echo "$(1): $${verdict:-no verdict} (exit $$status, log $(SIM_OUT)/reset_length/$(1)/sim.log)"; \
	  [ $$status -eq 0 ] && [ "$${verdict%% *}" = PASS ]
endef

sim-reset-length:
	$(call reset_length_run,period_0833,+period_ns=0.833)
	$(call reset_length_run,period_0769,+period_ns=0.769)

# 12 edges at 0.769 ns last 9.2 ns, under one APB period, so some phases must go unseen
sim-reset-length-case:
	@mkdir -p $(SIM_OUT)/reset_length/short_0769
	@printf '%s\n' $(RESET_LENGTH_SOURCES) > $(SIM_OUT)/reset_length/files.f
	@$(RESET_LENGTH_RUN) +period_ns=0.769 +reset_edges=12 > $(SIM_OUT)/reset_length/short_0769/sim.log 2>&1; \
	  if grep -q "^PASS reset_length" $(SIM_OUT)/reset_length/short_0769/sim.log; then \
	    echo "FAIL case reset_length_short: a core reset of 12 edges at 0.769 ns passed"; exit 1; \
	  elif grep -q "^ERROR.*reset_length.*not captured" $(SIM_OUT)/reset_length/short_0769/sim.log; then \
	    echo "PASS case reset_length_short: $$(grep -m1 '^ERROR.*not captured' $(SIM_OUT)/reset_length/short_0769/sim.log | cut -c1-220)"; \
	    grep -E "^FIGURE|^FAIL reset_length" $(SIM_OUT)/reset_length/short_0769/sim.log; \
	  else \
	    echo "FAIL case reset_length_short: no pulse went uncaptured (see $(SIM_OUT)/reset_length/short_0769/sim.log)"; exit 1; \
	  fi

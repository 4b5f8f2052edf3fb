# command lines of the project's own checks, with {name} fields that the scripts fill in

CHECK_THREADS ?= 4

# layout tool sessions of the flat timing, power and partition checks
PNR_CHECK = $(PNR_EXE) -no_init -no_splash -threads $(CHECK_THREADS) -exit

# four-state simulation of the RTL: $(1) file list, $(2) top
sim_check = $(SIM_EXE) sim --seed 1 -f $(1) --top $(2)
sim_check_gates = $(SIM_EXE) sim -nospecify --seed 1 -f $(1) --top $(2)
sim_check_gates_pinned = $(call sim_check_gates,$(1),$(2)) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# the scan shift bench on a netlist
SIM_SHIFT = $(SIM_EXE) sim -nospecify --seed 1 -f {files} --top {top}

# testbench runs for power: the RTL, then the netlist recording activity from the window's start (in ps ticks)
SIM_POWER_RTL = $(SIM_EXE) sim --seed 1 -f {files} --top {top} {plusargs}
SIM_POWER_GATES = $(SIM_EXE) sim -nospecify --seed 1 -f {files} --top {top} {plusargs} \
  --activity {activity} --activity-scope {scope} --activity-from {start_ps}

# the testbench on a netlist from a chosen start of every flop: $(1) file list, $(2) top,
# $(3) 0, 1 or random:SEED
sim_check_gates_start = $(call sim_check_gates,$(1),$(2)) --threads 1 -initreg $(3)

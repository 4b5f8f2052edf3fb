# release 1.2 at the 1.3 GHz grade: the core-reset event ECO on release 1.1's routed top
include = ["signoff/etb_1300.limits.toml", "signoff/etb.bumps.toml", "signoff/etb.common.toml"]
design = "designs/etb_eco_1300.json"
patience = 2

# the patched RTL resynthesized is the reference; the layout is the ECO stage's
[files]
synth = "build/etb_eco/1_synth.v"
def = "build/etb_eco/8_event.def"
gds = "build/etb_eco/etb.gds"

# the release's final top database, of which only the named registers, their patch
# logic and one clock leaf may differ
[frozen]
start = "build/etb/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = [
  "u_apb.core_reset_seen",
  "u_apb.apb_prdata[0]",
  "u_apb.apb_pslverr",
  "u_apb.rst_logic_n",
  "u_apb.core_reset_seen$_DFFE_PP_",
]
reason = "u_apb.core_reset_seen is the new EVENTS.CORE_RESET_SEEN flop; apb_prdata[0] now reads it at 0x014 and apb_pslverr no longer flags 0x014, each through a gate in front of its D input; rst_logic_n is the new flop's successor in its scan chain, so its scan input changes; the clock tree names the new flop by its cell, u_apb.core_reset_seen$_DFFE_PP_, as its one new sink"

# the ECO's own goals: no start cell moves, the plan's 15 cells, and no net rerouted
# beyond the ones that the change touches
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 15

[[goal]]
figure = "nets_rerouted"
max = 36

# the functional mode at this grade's clock and port budgets
[[mode]]
name = "func"
sdc = ["constraints/etb.func.sdc"]
vars = { ETB_GRADE = "1300" }

[[mode]]
name = "shift"
sdc = ["constraints/etb.shift.sdc"]

# the partition is not touched: its released run at this grade stands
[[macro]]
name = "etb_hist"
lef = "build/etb_hist/etb_hist.lef"
gds = "build/etb_hist/etb_hist.gds"
lib = { slow = "build/etb_hist/etb_hist.slow.lib", typical = "build/etb_hist/etb_hist.typical.lib", fast = "build/etb_hist/etb_hist.fast.lib" }
report = "build/signoff/etb_hist_1300/report.json"

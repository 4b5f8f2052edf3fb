# release 1.3 at the 1.3 GHz grade: spare-cell groups on release 1.2's routed top
include = ["signoff/etb_1300.limits.toml", "signoff/etb.bumps.toml", "signoff/etb.common.toml"]
design = "designs/etb_spare_1300.json"
patience = 2

# release 1.2's resynthesized RTL is the reference; the layout is the spare stage's
[files]
synth = "build/etb_eco/1_synth.v"
def = "build/etb_spare/9_spare.def"
gds = "build/etb_spare/etb.gds"

# release 1.2's final top database, to which only spare groups are added
[frozen]
start = "build/etb_eco/8_event.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = ["spare_*"]
reason = "spare_* are the spare-cell groups and their tie cells, added on sites that fill held, with every input on a tie net of the group and no output connected; they hold no function and no clock"

# no start cell moves, the stage's own count of spare and tie cells, and no net
# rerouted beyond the new tie nets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 612

[[goal]]
figure = "nets_rerouted"
max = 68

# the functional mode at this grade's clock and port budgets
[[mode]]
name = "func"
sdc = ["constraints/etb.func.sdc"]
vars = { ETB_GRADE = "1300" }

[[mode]]
name = "shift"
sdc = ["constraints/etb.shift.sdc"]

# the spare partition, with its sign-off run at the same grade
[[macro]]
name = "etb_hist"
lef = "build/etb_hist_spare/etb_hist.lef"
gds = "build/etb_hist_spare/etb_hist.gds"
lib = { slow = "build/etb_hist_spare/etb_hist.slow.lib", typical = "build/etb_hist_spare/etb_hist.typical.lib", fast = "build/etb_hist_spare/etb_hist.fast.lib" }
report = "build/signoff/etb_hist_spare_1300/report.json"

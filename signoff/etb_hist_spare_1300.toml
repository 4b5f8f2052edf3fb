# release 1.3 at the 1.3 GHz grade: spare-cell groups on release 1.1's routed partition
include = ["signoff/etb_hist_1300.limits.toml", "signoff/etb_hist_spare.common.toml"]
design = "designs/etb_hist_spare_1300.json"

# the released synthesis is the reference; the layout is the spare stage's
[files]
synth = "build/etb_hist/1_synth.v"
def = "build/etb_hist_spare/8_spare.def"
gds = "build/etb_hist_spare/etb_hist.gds"

# the release's final partition database, to which only spare groups are added
[frozen]
start = "build/etb_hist/7_eco.def"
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
max = 162

[[goal]]
figure = "nets_rerouted"
max = 18

[[mode]]
name = "func"
sdc = ["constraints/etb_hist.func.sdc"]
vars = { ETB_GRADE = "1300" }

[[mode]]
name = "shift"
sdc = ["constraints/etb_hist.shift.sdc"]

# the partition's budgets at this grade, derived from the top's in the specification
[[timing.port]]
name = ["pg_*"]
modes = ["func"]
input_ns = [0.0, 0.468]
output_ns = [0.0, 0.468]

[[timing.port]]
name = ["cnt_*", "bist_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.369]
output_ns = [0.0, 0.369]

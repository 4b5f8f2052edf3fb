# release 1.5 at the 1.3 GHz grade: release 1.4's die with the BIST fail vectors kept
# through a core reset, built from spare cells in metal alone
include = ["signoff/etb_1300.limits.toml", "signoff/etb.bumps.toml", "signoff/etb_metal.common.toml"]
design = "designs/etb_failvec_1300.json"
patience = 2

# the patched RTL resynthesized is the reference; the layout is the metal-only stage's
[files]
synth = "build/etb_failvec/1_synth.v"
def = "build/etb_failvec/11_failvec.def"
gds = "build/etb_failvec/etb.gds"

# the die's final top database: every base layer as released, and only the fail-vector
# registers, whose next state the change patches, may differ
[frozen]
start = "build/etb_metal/10_metal.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "logic", "clock_tree"]
except = [
  "u_bist.fail_hist[0]$_DFFE_PP_",
  "u_bist.fail_hist[1]$_DFFE_PP_",
  "u_bist.fail_hist[2]$_DFFE_PP_",
  "u_bist.fail_hist[3]$_DFFE_PP_",
  "u_bist.fail_hist[4]$_DFFE_PP_",
  "u_bist.fail_hist[5]$_DFFE_PP_",
  "u_bist.fail_hist[6]$_DFFE_PP_",
  "u_bist.fail_hist[7]$_DFFE_PP_",
  "u_bist.fail_hist[8]$_DFFE_PP_",
  "u_bist.fail_hist[9]$_DFFE_PP_",
  "u_bist.fail_hist[10]$_DFFE_PP_",
  "u_bist.fail_hist[11]$_DFFE_PP_",
  "u_bist.fail_hist[12]$_DFFE_PP_",
  "u_bist.fail_hist[13]$_DFFE_PP_",
  "u_bist.fail_hist[14]$_DFFE_PP_",
  "u_bist.fail_hist[15]$_DFFE_PP_",
  "u_bist.fail_hist[16]$_DFFE_PP_",
  "u_bist.fail_hist[17]$_DFFE_PP_",
  "u_bist.fail_hist[18]$_DFFE_PP_",
  "u_bist.fail_hist[19]$_DFFE_PP_",
  "u_bist.fail_hist[20]$_DFFE_PP_",
  "u_bist.fail_hist[21]$_DFFE_PP_",
  "u_bist.fail_hist[22]$_DFFE_PP_",
  "u_bist.fail_hist[23]$_DFFE_PP_",
  "u_bist.fail_hist[24]$_DFFE_PP_",
  "u_bist.fail_hist[25]$_DFFE_PP_",
  "u_bist.fail_hist[26]$_DFFE_PP_",
  "u_bist.fail_hist[27]$_DFFE_PP_",
  "u_bist.fail_hist[28]$_DFFE_PP_",
  "u_bist.fail_hist[29]$_DFFE_PP_",
  "u_bist.fail_hist[30]$_DFFE_PP_",
  "u_bist.fail_hist[31]$_DFFE_PP_",
  "u_bist.fail_top[0]$_DFFE_PP_",
  "u_bist.fail_top[1]$_DFFE_PP_",
  "u_bist.fail_top[2]$_DFFE_PP_",
  "u_bist.fail_top[3]$_DFFE_PP_",
  "u_bist.fail_top[4]$_DFFE_PP_",
  "u_bist.fail_top[5]$_DFFE_PP_",
  "u_bist.fail_top[6]$_DFFE_PP_",
  "u_bist.fail_top[7]$_DFFE_PP_",
]
reason = "the 40 fail-vector registers load at the edge that leaves CHECK outside reset and are no longer cleared by it: the BIST unit's load enable, CHECK or rst_logic_n low, becomes CHECK and rst_logic_n through a spare AND2 and inverter of the nearest group, so the next state of these registers changes and of no other"

# no cell added, removed, resized or moved, and no net rerouted beyond the stage's own
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5

# the functional mode at this grade's clock and port budgets
[[mode]]
name = "func"
sdc = ["constraints/etb.func.sdc"]
vars = { ETB_GRADE = "1300" }

[[mode]]
name = "shift"
sdc = ["constraints/etb.shift.sdc"]

# release 1.3's partition, with its sign-off run at the same grade
[[macro]]
name = "etb_hist"
lef = "build/etb_hist_spare/etb_hist.lef"
gds = "build/etb_hist_spare/etb_hist.gds"
lib = { slow = "build/etb_hist_spare/etb_hist.slow.lib", typical = "build/etb_hist_spare/etb_hist.typical.lib", fast = "build/etb_hist_spare/etb_hist.fast.lib" }
report = "build/signoff/etb_hist_spare_1300/report.json"

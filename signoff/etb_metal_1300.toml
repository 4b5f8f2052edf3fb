# release 1.4 at the 1.3 GHz grade: the software core reset, built from release 1.3's
# spare cells in metal alone
include = ["signoff/etb_1300.limits.toml", "signoff/etb.bumps.toml", "signoff/etb_metal.common.toml"]
design = "designs/etb_metal_1300.json"
patience = 2

# the patched RTL resynthesized is the reference; the layout is the metal-only stage's
[files]
synth = "build/etb_metal/1_synth.v"
def = "build/etb_metal/10_metal.def"
gds = "build/etb_metal/etb.gds"

# release 1.3's final top database: every base layer as taped out, and only the spare flops
# that the change uses and the released registers whose next state it changes may differ
[frozen]
start = "build/etb_spare/9_spare.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "logic", "clock_tree"]
except = [
  "spare_etb_14_sdfh0",
  "spare_etb_25_sdfh0",
  "spare_etb_25_sdfh1",
  "u_apb.apb_prdata[1]$_DFFE_PP_",
  "u_reset.core_stage_n$_DFF_P_",
  "u_apb.core_reset_seen$_DFFE_PP_",
  "u_builder.u_pmerge.leaves_used[7][6]$_DFFE_PP_",
]
reason = "spare_etb_14_sdfh0 holds CTRL.CORE_RST and spare_etb_25_sdfh0 and sdfh1 are its synchronizer in clk, the three new registers and clock-tree sinks, fed by spare gates of the same two groups (spare_etb_14_nor0 and ao0, spare_etb_25_inv0, inv1, and0, nor0 and or0); apb_prdata[1] reads CORE_RST at the CTRL word and core_stage_n takes the software reset after both synchronizers, each through a spare gate in front of its D input; core_reset_seen and leaves_used[7][6] are the scan successors of the new flops, so their scan inputs change"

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
max = 28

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

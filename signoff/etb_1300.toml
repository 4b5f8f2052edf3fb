# the top at the 1.3 GHz grade, on the one layout of both grades
include = ["signoff/etb_1300.limits.toml", "signoff/etb.bumps.toml", "signoff/etb.common.toml"]
design = "designs/etb_1300.json"
patience = 2

# the release's layout
[files]
synth = "build/etb/1_synth.v"
def = "build/etb/7_eco.def"
gds = "build/etb/etb.gds"

# the functional mode at this grade's clock and port budgets
[[mode]]
name = "func"
sdc = ["constraints/etb.func.sdc"]
vars = { ETB_GRADE = "1300" }

[[mode]]
name = "shift"
sdc = ["constraints/etb.shift.sdc"]

# the hardened partition, with its sign-off run at the same grade
[[macro]]
name = "etb_hist"
lef = "build/etb_hist/etb_hist.lef"
gds = "build/etb_hist/etb_hist.gds"
lib = { slow = "build/etb_hist/etb_hist.slow.lib", typical = "build/etb_hist/etb_hist.typical.lib", fast = "build/etb_hist/etb_hist.fast.lib" }
report = "build/signoff/etb_hist_1300/report.json"

# release 2.0: the partition of the 1.4 GHz die, laid out anew at 0.714 ns in release
# 1.3's outline and pins, with its spare groups placed with the logic
include = ["signoff/etb_hist_1400.limits.toml", "signoff/etb_hist_spare.common.toml"]
design = "designs/etb_hist_1400.json"

[files]
synth = "build/etb_hist_1400/1_synth.v"
def = "build/etb_hist_1400/7_eco.def"
gds = "build/etb_hist_1400/etb_hist.gds"

[[mode]]
name = "func"
sdc = ["constraints/etb_hist.func.sdc"]
vars = { ETB_GRADE = "1400" }

[[mode]]
name = "shift"
sdc = ["constraints/etb_hist.shift.sdc"]

# page ingest is the top's budget plus the north strip's 100 ps; the count, BIST and
# reset lines keep their share of the period
[[timing.port]]
name = ["pg_*"]
modes = ["func"]
input_ns = [0.0, 0.456]
output_ns = [0.0, 0.456]

[[timing.port]]
name = ["cnt_*", "bist_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.343]
output_ns = [0.0, 0.343]

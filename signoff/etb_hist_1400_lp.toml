# release 2.1: the partition of the 1.4 GHz die with its standard-cell power recovered,
# release 2.0's function, outline and pins laid out anew with inferred clock gates
include = ["signoff/etb_hist_1400_lp.limits.toml", "signoff/etb_hist_spare.common.toml"]
design = "designs/etb_hist_1400_lp.json"

[files]
synth = "build/etb_hist_1400_lp/1_synth.v"
def = "build/etb_hist_1400_lp/7_eco.def"
gds = "build/etb_hist_1400_lp/etb_hist.gds"

[[mode]]
name = "func"
sdc = ["constraints/etb_hist.func.sdc"]
vars = { ETB_GRADE = "1400" }

[[mode]]
name = "shift"
sdc = ["constraints/etb_hist.shift.sdc"]

# The inferred clock gates need no entry of their own. Sign-off proves them as enables,
# and the included [[inserted]] hold of scan_en covers their test pins, which synthesis
# ties low and the floorplan moves to scan_en. The hints that synthesis writes serve the
# project's own equivalence run, since sign-off takes none.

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

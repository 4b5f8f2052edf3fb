# the partition at the 1.2 GHz grade, on the one layout of both grades
include = ["signoff/etb_hist.limits.toml", "signoff/etb_hist.common.toml"]
design = "designs/etb_hist.json"

[[mode]]
name = "func"
sdc = ["constraints/etb_hist.func.sdc"]
vars = { ETB_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/etb_hist.shift.sdc"]

# the partition's budgets at this grade, derived from the top's in the specification
[[timing.port]]
name = ["pg_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["cnt_*", "bist_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

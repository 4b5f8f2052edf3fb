# the partition at the 1.3 GHz grade, on the one layout of both grades
include = ["signoff/etb_hist_1300.limits.toml", "signoff/etb_hist.common.toml"]
design = "designs/etb_hist_1300.json"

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

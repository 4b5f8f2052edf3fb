# release 2.2: release 2.1's 1.4 GHz die with the BIST fail vectors kept through a core
# reset, built from spare cells in metal alone
include = ["signoff/etb_1400_lp.limits.toml", "signoff/etb.bumps.toml"]
design = "designs/etb_1400_failvec.json"
patience = 2

# the patched RTL resynthesized is the reference; the layout is the metal-only stage's
[files]
synth = "build/etb_1400_failvec/1_synth.v"
def = "build/etb_1400_failvec/9_failvec.def"
gds = "build/etb_1400_failvec/etb.gds"

# the die's final top database: every base layer as released, and only the fail-vector
# registers, whose next state the change patches, may differ
[frozen]
start = "build/etb_1400_lp/8_recover.def"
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

[[mode]]
name = "func"
sdc = ["constraints/etb.func.sdc"]
vars = { ETB_GRADE = "1400" }

[[mode]]
name = "shift"
sdc = ["constraints/etb.shift.sdc"]

# release 2.1's partition, with its sign-off run
[[macro]]
name = "etb_hist"
lef = "build/etb_hist_1400_lp/etb_hist.lef"
gds = "build/etb_hist_1400_lp/etb_hist.gds"
lib = { slow = "build/etb_hist_1400_lp/etb_hist.slow.lib", typical = "build/etb_hist_1400_lp/etb_hist.typical.lib", fast = "build/etb_hist_1400_lp/etb_hist.fast.lib" }
report = "build/signoff/etb_hist_1400_lp/report.json"

# the core reset pin is asynchronous, and timed like a scan pin so that its
# synchronizer and the shift-mode bypass both see a bounded arrival
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# reset pins. Shift mode takes them past their synchronizers, and sign-off searches
# no crossing in that mode, so they have no entry of their own there.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized for assertion and release"

# the BIST handshake between the APB unit and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.bist_req", "u_bist.bist_ack", "u_bist.bist_busy"]
reason = "BIST_REQ into clk, and the acknowledge and busy flags back into apb_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_rst_n"]
reason = "the core's synchronized reset, read in apb_clk through a two-flop synchronizer for the CORE_RESET status bit"

# CTRL.CORE_RST
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_rst_req"]
reason = "CTRL.CORE_RST into clk through a two-flop synchronizer of its own, combined with the rst_n synchronizer's output after both"

[[crossing]]
scheme = "qualified"
from = ["u_bist.fail_hist", "u_bist.fail_top"]
to = ["u_apb.apb_prdata"]
reason = "fail vectors are held stable while the acknowledge is high, and the APB unit reads them only with its synchronized acknowledge"

# unread ports
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]",
  "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB address bits 1 and 0 are ignored, and no register has a writable bit above bit 1 of CTRL"

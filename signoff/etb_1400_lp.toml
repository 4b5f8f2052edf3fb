# release 2.1: the top of the 1.4 GHz die with its standard-cell power recovered, release
# 2.0's function, outline and pins laid out anew, without inferred clock gates
include = ["signoff/etb_1400_lp.limits.toml", "signoff/etb.bumps.toml"]
design = "designs/etb_1400_lp.json"
patience = 2

[files]
synth = "build/etb_1400_lp/1_synth.v"
def = "build/etb_1400_lp/8_recover.def"
gds = "build/etb_1400_lp/etb.gds"

[[mode]]
name = "func"
sdc = ["constraints/etb.func.sdc"]
vars = { ETB_GRADE = "1400" }

[[mode]]
name = "shift"
sdc = ["constraints/etb.shift.sdc"]

# the partition of the same die, with its own sign-off run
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

include = "signoff/etb.limits.toml"
design = "designs/etb.json"
patience = 2

[files]
synth = "build/etb/1_synth.v"
def = "build/etb/7_eco.def"
gds = "build/etb/etb.gds"

[[mode]]
name = "func"
sdc = ["constraints/etb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/etb.shift.sdc"]

[[macro]]
name = "etb_hist"
lef = "build/etb_hist/etb_hist.lef"
gds = "build/etb_hist/etb_hist.gds"
lib = { slow = "build/etb_hist/etb_hist.slow.lib", typical = "build/etb_hist/etb_hist.typical.lib", fast = "build/etb_hist/etb_hist.fast.lib" }
report = "build/signoff/etb_hist/report.json"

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

# reset pins
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized for assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "shift mode takes the reset pins past their synchronizers"

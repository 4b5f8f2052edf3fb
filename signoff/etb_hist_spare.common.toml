# the spare partition's configuration at both speed grades: macros, inserted ports and
# allowances, as for the release. signoff/etb_hist_spare.toml and etb_hist_spare_1300.toml
# include it, each with the spare stage's files.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no reset or clock mux for scan_mode to select; the port stays for the top's uniform scan interface"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# macros of the rest of the block, which the top's testbench runs around the partition
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

include = "signoff/cre_lane.limits.toml"
design = "designs/cre_lane.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cre_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_lane_shift.sdc"]

# PORT BUDGETS
# Times outside the lane, from the mean clock arrival at its registers. They
# hold for all four placements and match the top's and the controller's side.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "upd_*"
input_ns = [0.0, 0.350]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.250]

[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 0.500]

[[timing.port]]
name = "sts_*"
output_ns = [0.0, 0.662]

[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.662]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.560]

# LAYOUT
[files]
synth = "build/syn/lane/cre_lane.v"
def = "build/pnr/lane/results/asap7/lane/base/6_final.def"
gds = "build/pnr/lane/results/asap7/lane/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# The bench builds the whole engine, so it also needs the controller's
# memory model.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into three chains after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test mode acts only on the top's reset synchronizers; the lane keeps the port so that all partitions share one scan interface"

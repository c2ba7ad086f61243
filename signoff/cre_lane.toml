include = ["signoff/cre_lane.limits.toml", "constraints/budgets/cre_lane.toml"]
design = "designs/cre_lane.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cre_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_lane_shift.sdc"]

# PORT BUDGETS
# They stand in constraints/budgets/cre_lane.toml, which the lane's constraints
# and the top's layout read too.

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

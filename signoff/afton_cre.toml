include = "signoff/afton_cre.limits.toml"
design = "designs/afton_cre.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/afton_cre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afton_cre_shift.sdc"]

# PORT BUDGETS
# The locked budgets hold in functional mode. Shift mode keeps the same
# delays against its 10 ns clocks, and the scan ports have budgets of their
# own in both modes.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.200]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.200]

[[timing.port]]
name = "contrib*_ready"
modes = ["shift"]
output_ns = [0.0, 0.350]

[[timing.port]]
name = "contrib*"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "result_credit"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "result_*"
modes = ["shift"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "irq_error"
modes = ["shift"]
output_ns = [0.0, 1.0]

# LAYOUT
[files]
synth = "build/syn/top/afton_cre.v"
def = "build/pnr/top/results/asap7/top/base/6_final.def"
gds = "build/pnr/top/results/asap7/top/base/6_final.gds"

# PARTITIONS
# Each is signed off at its own level first. Its views are those of its
# routed layout. The partitions' runs stand under build/signoff, or where
# -D lane_report=... and -D ctrl_report=... name them.
[vars]
lane_report = "build/signoff/cre_lane/report.json"
ctrl_report = "build/signoff/cre_slot_ctrl/report.json"

[[macro]]
name = "cre_lane"
lef = "build/pnr/abstracts/cre_lane.lef"
gds = "build/pnr/lane/results/asap7/lane/base/6_final.gds"
lib = { slow = "build/pnr/abstracts/cre_lane_slow.lib", typical = "build/pnr/abstracts/cre_lane_typical.lib", fast = "build/pnr/abstracts/cre_lane_fast.lib" }
report = "$lane_report"

[[macro]]
name = "cre_slot_ctrl"
lef = "build/pnr/abstracts/cre_slot_ctrl.lef"
gds = "build/pnr/ctrl/results/asap7/ctrl/base/6_final.gds"
lib = { slow = "build/pnr/abstracts/cre_slot_ctrl_slow.lib", typical = "build/pnr/abstracts/cre_slot_ctrl_typical.lib", fast = "build/pnr/abstracts/cre_slot_ctrl_fast.lib" }
report = "$ctrl_report"

# MEMORIES
# They sit inside the partitions and have a typical view only.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through the two-flop synchronizers of cre_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets still while it shifts"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched into a clk and an hclk chain after global placement"

# POWER
# The feed points stand for the die's bumps on the M9 straps, which run
# upright at a 10 um pitch (VDD centred from x = 5.54 um, VSS from 2.54 um).
# Each net is fed on every fourth strap at 40 um intervals along it, so on a
# 40 um grid, and the VSS points lie between those of VDD. A feed on every
# strap would hide the drop. The points follow the top's grid and move with
# it.
[power]
mode = "func"
sources.VDD = [
  ["M9", 5.54, 20.0], ["M9", 45.54, 20.0], ["M9", 85.54, 20.0], ["M9", 125.54, 20.0], ["M9", 165.54, 20.0], ["M9", 205.54, 20.0], ["M9", 245.54, 20.0], ["M9", 285.54, 20.0], ["M9", 325.54, 20.0], ["M9", 365.54, 20.0], ["M9", 405.54, 20.0],
  ["M9", 5.54, 60.0], ["M9", 45.54, 60.0], ["M9", 85.54, 60.0], ["M9", 125.54, 60.0], ["M9", 165.54, 60.0], ["M9", 205.54, 60.0], ["M9", 245.54, 60.0], ["M9", 285.54, 60.0], ["M9", 325.54, 60.0], ["M9", 365.54, 60.0], ["M9", 405.54, 60.0],
  ["M9", 5.54, 100.0], ["M9", 45.54, 100.0], ["M9", 85.54, 100.0], ["M9", 125.54, 100.0], ["M9", 165.54, 100.0], ["M9", 205.54, 100.0], ["M9", 245.54, 100.0], ["M9", 285.54, 100.0], ["M9", 325.54, 100.0], ["M9", 365.54, 100.0], ["M9", 405.54, 100.0],
  ["M9", 5.54, 140.0], ["M9", 45.54, 140.0], ["M9", 85.54, 140.0], ["M9", 125.54, 140.0], ["M9", 165.54, 140.0], ["M9", 205.54, 140.0], ["M9", 245.54, 140.0], ["M9", 285.54, 140.0], ["M9", 325.54, 140.0], ["M9", 365.54, 140.0], ["M9", 405.54, 140.0],
  ["M9", 5.54, 180.0], ["M9", 45.54, 180.0], ["M9", 85.54, 180.0], ["M9", 125.54, 180.0], ["M9", 165.54, 180.0], ["M9", 205.54, 180.0], ["M9", 245.54, 180.0], ["M9", 285.54, 180.0], ["M9", 325.54, 180.0], ["M9", 365.54, 180.0], ["M9", 405.54, 180.0]
]
sources.VSS = [
  ["M9", 22.54, 20.0], ["M9", 62.54, 20.0], ["M9", 102.54, 20.0], ["M9", 142.54, 20.0], ["M9", 182.54, 20.0], ["M9", 222.54, 20.0], ["M9", 262.54, 20.0], ["M9", 302.54, 20.0], ["M9", 342.54, 20.0], ["M9", 382.54, 20.0],
  ["M9", 22.54, 60.0], ["M9", 62.54, 60.0], ["M9", 102.54, 60.0], ["M9", 142.54, 60.0], ["M9", 182.54, 60.0], ["M9", 222.54, 60.0], ["M9", 262.54, 60.0], ["M9", 302.54, 60.0], ["M9", 342.54, 60.0], ["M9", 382.54, 60.0],
  ["M9", 22.54, 100.0], ["M9", 62.54, 100.0], ["M9", 102.54, 100.0], ["M9", 142.54, 100.0], ["M9", 182.54, 100.0], ["M9", 222.54, 100.0], ["M9", 262.54, 100.0], ["M9", 302.54, 100.0], ["M9", 342.54, 100.0], ["M9", 382.54, 100.0],
  ["M9", 22.54, 140.0], ["M9", 62.54, 140.0], ["M9", 102.54, 140.0], ["M9", 142.54, 140.0], ["M9", 182.54, 140.0], ["M9", 222.54, 140.0], ["M9", 262.54, 140.0], ["M9", 302.54, 140.0], ["M9", 342.54, 140.0], ["M9", 382.54, 140.0],
  ["M9", 22.54, 180.0], ["M9", 62.54, 180.0], ["M9", 102.54, 180.0], ["M9", 142.54, 180.0], ["M9", 182.54, 180.0], ["M9", 222.54, 180.0], ["M9", 262.54, 180.0], ["M9", 302.54, 180.0], ["M9", 342.54, 180.0], ["M9", 382.54, 180.0]
]

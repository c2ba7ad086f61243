# RELEASE 1.5
# The top of release 1.4 with the patched controller (eco/): its database,
# netlist and wires are the release's, its stream holds the patched
# controller, and the controller's views are the patched ones.
include = "signoff/afton_cre.limits.toml"
design = "build/eco/src/designs/afton_cre.json"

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
def = "build/pnr/top/results/asap7/top/eco/6_final.def"
gds = "build/pnr/top/results/asap7/top/eco/6_final.gds"

# PARTITIONS
# Each is signed off at its own level first. Its views are those of its
# routed layout. The partitions' runs stand under build/signoff, or where
# -D lane_report=... and -D ctrl_report=... name them.
[vars]
lane_report = "build/signoff/cre_lane/report.json"
ctrl_report = "build/signoff/cre_slot_ctrl_eco/report.json"

[[macro]]
name = "cre_lane"
lef = "build/pnr/abstracts/cre_lane.lef"
gds = "build/pnr/lane/results/asap7/lane/base/6_final.gds"
lib = { slow = "build/pnr/abstracts/cre_lane_slow.lib", typical = "build/pnr/abstracts/cre_lane_typical.lib", fast = "build/pnr/abstracts/cre_lane_fast.lib" }
report = "$lane_report"

[[macro]]
name = "cre_slot_ctrl"
lef = "build/pnr/abstracts-eco/cre_slot_ctrl.lef"
gds = "build/pnr/ctrl/results/asap7/ctrl/eco/6_final.gds"
lib = { slow = "build/pnr/abstracts-eco/cre_slot_ctrl_slow.lib", typical = "build/pnr/abstracts-eco/cre_slot_ctrl_typical.lib", fast = "build/pnr/abstracts-eco/cre_slot_ctrl_fast.lib" }
report = "$ctrl_report"

# MEMORIES
# They sit inside the partitions and have a typical view only.
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.v"]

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
reason = "the top's flops are swapped for scan flops after the floorplan and stitched after global placement, its clk flops behind the lanes' chains and its hclk flops behind the controller's hclk chain"

# POWER
# The feed points stand for the die's bumps. Each bump is a 16 um pad on a
# 40 um grid per net, and ties the M9 straps of its net under it, so it feeds
# two straps over 16 um. The VSS grid is shifted by half a pitch both ways. A
# feed on every strap would hide the drop, and a single point per bump makes
# it worse than the pad does. The lists below are printed by
# signoff/feed_points.py, which holds the grid's strap positions.
[power]
mode = "func"
sources.VDD = [
  ["M9", 6.04, 12.0], ["M9", 6.04, 16.0], ["M9", 6.04, 20.0], ["M9", 6.04, 24.0], ["M9", 6.04, 28.0], ["M9", 16.04, 12.0], ["M9", 16.04, 16.0], ["M9", 16.04, 20.0], ["M9", 16.04, 24.0], ["M9", 16.04, 28.0],
  ["M9", 46.04, 12.0], ["M9", 46.04, 16.0], ["M9", 46.04, 20.0], ["M9", 46.04, 24.0], ["M9", 46.04, 28.0], ["M9", 56.04, 12.0], ["M9", 56.04, 16.0], ["M9", 56.04, 20.0], ["M9", 56.04, 24.0], ["M9", 56.04, 28.0],
  ["M9", 86.04, 12.0], ["M9", 86.04, 16.0], ["M9", 86.04, 20.0], ["M9", 86.04, 24.0], ["M9", 86.04, 28.0], ["M9", 96.04, 12.0], ["M9", 96.04, 16.0], ["M9", 96.04, 20.0], ["M9", 96.04, 24.0], ["M9", 96.04, 28.0],
  ["M9", 126.04, 12.0], ["M9", 126.04, 16.0], ["M9", 126.04, 20.0], ["M9", 126.04, 24.0], ["M9", 126.04, 28.0], ["M9", 136.04, 12.0], ["M9", 136.04, 16.0], ["M9", 136.04, 20.0], ["M9", 136.04, 24.0], ["M9", 136.04, 28.0],
  ["M9", 166.04, 12.0], ["M9", 166.04, 16.0], ["M9", 166.04, 20.0], ["M9", 166.04, 24.0], ["M9", 166.04, 28.0], ["M9", 176.04, 12.0], ["M9", 176.04, 16.0], ["M9", 176.04, 20.0], ["M9", 176.04, 24.0], ["M9", 176.04, 28.0],
  ["M9", 206.04, 12.0], ["M9", 206.04, 16.0], ["M9", 206.04, 20.0], ["M9", 206.04, 24.0], ["M9", 206.04, 28.0], ["M9", 216.04, 12.0], ["M9", 216.04, 16.0], ["M9", 216.04, 20.0], ["M9", 216.04, 24.0], ["M9", 216.04, 28.0],
  ["M9", 246.04, 12.0], ["M9", 246.04, 16.0], ["M9", 246.04, 20.0], ["M9", 246.04, 24.0], ["M9", 246.04, 28.0], ["M9", 256.04, 12.0], ["M9", 256.04, 16.0], ["M9", 256.04, 20.0], ["M9", 256.04, 24.0], ["M9", 256.04, 28.0],
  ["M9", 286.04, 12.0], ["M9", 286.04, 16.0], ["M9", 286.04, 20.0], ["M9", 286.04, 24.0], ["M9", 286.04, 28.0], ["M9", 296.04, 12.0], ["M9", 296.04, 16.0], ["M9", 296.04, 20.0], ["M9", 296.04, 24.0], ["M9", 296.04, 28.0],
  ["M9", 326.04, 12.0], ["M9", 326.04, 16.0], ["M9", 326.04, 20.0], ["M9", 326.04, 24.0], ["M9", 326.04, 28.0], ["M9", 336.04, 12.0], ["M9", 336.04, 16.0], ["M9", 336.04, 20.0], ["M9", 336.04, 24.0], ["M9", 336.04, 28.0],
  ["M9", 366.04, 12.0], ["M9", 366.04, 16.0], ["M9", 366.04, 20.0], ["M9", 366.04, 24.0], ["M9", 366.04, 28.0], ["M9", 376.04, 12.0], ["M9", 376.04, 16.0], ["M9", 376.04, 20.0], ["M9", 376.04, 24.0], ["M9", 376.04, 28.0],
  ["M9", 406.04, 12.0], ["M9", 406.04, 16.0], ["M9", 406.04, 20.0], ["M9", 406.04, 24.0], ["M9", 406.04, 28.0], ["M9", 416.04, 12.0], ["M9", 416.04, 16.0], ["M9", 416.04, 20.0], ["M9", 416.04, 24.0], ["M9", 416.04, 28.0],
  ["M9", 6.04, 52.0], ["M9", 6.04, 56.0], ["M9", 6.04, 60.0], ["M9", 6.04, 64.0], ["M9", 6.04, 68.0], ["M9", 16.04, 52.0], ["M9", 16.04, 56.0], ["M9", 16.04, 60.0], ["M9", 16.04, 64.0], ["M9", 16.04, 68.0],
  ["M9", 46.04, 52.0], ["M9", 46.04, 56.0], ["M9", 46.04, 60.0], ["M9", 46.04, 64.0], ["M9", 46.04, 68.0], ["M9", 56.04, 52.0], ["M9", 56.04, 56.0], ["M9", 56.04, 60.0], ["M9", 56.04, 64.0], ["M9", 56.04, 68.0],
  ["M9", 86.04, 52.0], ["M9", 86.04, 56.0], ["M9", 86.04, 60.0], ["M9", 86.04, 64.0], ["M9", 86.04, 68.0], ["M9", 96.04, 52.0], ["M9", 96.04, 56.0], ["M9", 96.04, 60.0], ["M9", 96.04, 64.0], ["M9", 96.04, 68.0],
  ["M9", 126.04, 52.0], ["M9", 126.04, 56.0], ["M9", 126.04, 60.0], ["M9", 126.04, 64.0], ["M9", 126.04, 68.0], ["M9", 136.04, 52.0], ["M9", 136.04, 56.0], ["M9", 136.04, 60.0], ["M9", 136.04, 64.0], ["M9", 136.04, 68.0],
  ["M9", 166.04, 52.0], ["M9", 166.04, 56.0], ["M9", 166.04, 60.0], ["M9", 166.04, 64.0], ["M9", 166.04, 68.0], ["M9", 176.04, 52.0], ["M9", 176.04, 56.0], ["M9", 176.04, 60.0], ["M9", 176.04, 64.0], ["M9", 176.04, 68.0],
  ["M9", 206.04, 52.0], ["M9", 206.04, 56.0], ["M9", 206.04, 60.0], ["M9", 206.04, 64.0], ["M9", 206.04, 68.0], ["M9", 216.04, 52.0], ["M9", 216.04, 56.0], ["M9", 216.04, 60.0], ["M9", 216.04, 64.0], ["M9", 216.04, 68.0],
  ["M9", 246.04, 52.0], ["M9", 246.04, 56.0], ["M9", 246.04, 60.0], ["M9", 246.04, 64.0], ["M9", 246.04, 68.0], ["M9", 256.04, 52.0], ["M9", 256.04, 56.0], ["M9", 256.04, 60.0], ["M9", 256.04, 64.0], ["M9", 256.04, 68.0],
  ["M9", 286.04, 52.0], ["M9", 286.04, 56.0], ["M9", 286.04, 60.0], ["M9", 286.04, 64.0], ["M9", 286.04, 68.0], ["M9", 296.04, 52.0], ["M9", 296.04, 56.0], ["M9", 296.04, 60.0], ["M9", 296.04, 64.0], ["M9", 296.04, 68.0],
  ["M9", 326.04, 52.0], ["M9", 326.04, 56.0], ["M9", 326.04, 60.0], ["M9", 326.04, 64.0], ["M9", 326.04, 68.0], ["M9", 336.04, 52.0], ["M9", 336.04, 56.0], ["M9", 336.04, 60.0], ["M9", 336.04, 64.0], ["M9", 336.04, 68.0],
  ["M9", 366.04, 52.0], ["M9", 366.04, 56.0], ["M9", 366.04, 60.0], ["M9", 366.04, 64.0], ["M9", 366.04, 68.0], ["M9", 376.04, 52.0], ["M9", 376.04, 56.0], ["M9", 376.04, 60.0], ["M9", 376.04, 64.0], ["M9", 376.04, 68.0],
  ["M9", 406.04, 52.0], ["M9", 406.04, 56.0], ["M9", 406.04, 60.0], ["M9", 406.04, 64.0], ["M9", 406.04, 68.0], ["M9", 416.04, 52.0], ["M9", 416.04, 56.0], ["M9", 416.04, 60.0], ["M9", 416.04, 64.0], ["M9", 416.04, 68.0],
  ["M9", 6.04, 92.0], ["M9", 6.04, 96.0], ["M9", 6.04, 100.0], ["M9", 6.04, 104.0], ["M9", 6.04, 108.0], ["M9", 16.04, 92.0], ["M9", 16.04, 96.0], ["M9", 16.04, 100.0], ["M9", 16.04, 104.0], ["M9", 16.04, 108.0],
  ["M9", 46.04, 92.0], ["M9", 46.04, 96.0], ["M9", 46.04, 100.0], ["M9", 46.04, 104.0], ["M9", 46.04, 108.0], ["M9", 56.04, 92.0], ["M9", 56.04, 96.0], ["M9", 56.04, 100.0], ["M9", 56.04, 104.0], ["M9", 56.04, 108.0],
  ["M9", 86.04, 92.0], ["M9", 86.04, 96.0], ["M9", 86.04, 100.0], ["M9", 86.04, 104.0], ["M9", 86.04, 108.0], ["M9", 96.04, 92.0], ["M9", 96.04, 96.0], ["M9", 96.04, 100.0], ["M9", 96.04, 104.0], ["M9", 96.04, 108.0],
  ["M9", 126.04, 92.0], ["M9", 126.04, 96.0], ["M9", 126.04, 100.0], ["M9", 126.04, 104.0], ["M9", 126.04, 108.0], ["M9", 136.04, 92.0], ["M9", 136.04, 96.0], ["M9", 136.04, 100.0], ["M9", 136.04, 104.0], ["M9", 136.04, 108.0],
  ["M9", 166.04, 92.0], ["M9", 166.04, 96.0], ["M9", 166.04, 100.0], ["M9", 166.04, 104.0], ["M9", 166.04, 108.0], ["M9", 176.04, 92.0], ["M9", 176.04, 96.0], ["M9", 176.04, 100.0], ["M9", 176.04, 104.0], ["M9", 176.04, 108.0],
  ["M9", 206.04, 92.0], ["M9", 206.04, 96.0], ["M9", 206.04, 100.0], ["M9", 206.04, 104.0], ["M9", 206.04, 108.0], ["M9", 216.04, 92.0], ["M9", 216.04, 96.0], ["M9", 216.04, 100.0], ["M9", 216.04, 104.0], ["M9", 216.04, 108.0],
  ["M9", 246.04, 92.0], ["M9", 246.04, 96.0], ["M9", 246.04, 100.0], ["M9", 246.04, 104.0], ["M9", 246.04, 108.0], ["M9", 256.04, 92.0], ["M9", 256.04, 96.0], ["M9", 256.04, 100.0], ["M9", 256.04, 104.0], ["M9", 256.04, 108.0],
  ["M9", 286.04, 92.0], ["M9", 286.04, 96.0], ["M9", 286.04, 100.0], ["M9", 286.04, 104.0], ["M9", 286.04, 108.0], ["M9", 296.04, 92.0], ["M9", 296.04, 96.0], ["M9", 296.04, 100.0], ["M9", 296.04, 104.0], ["M9", 296.04, 108.0],
  ["M9", 326.04, 92.0], ["M9", 326.04, 96.0], ["M9", 326.04, 100.0], ["M9", 326.04, 104.0], ["M9", 326.04, 108.0], ["M9", 336.04, 92.0], ["M9", 336.04, 96.0], ["M9", 336.04, 100.0], ["M9", 336.04, 104.0], ["M9", 336.04, 108.0],
  ["M9", 366.04, 92.0], ["M9", 366.04, 96.0], ["M9", 366.04, 100.0], ["M9", 366.04, 104.0], ["M9", 366.04, 108.0], ["M9", 376.04, 92.0], ["M9", 376.04, 96.0], ["M9", 376.04, 100.0], ["M9", 376.04, 104.0], ["M9", 376.04, 108.0],
  ["M9", 406.04, 92.0], ["M9", 406.04, 96.0], ["M9", 406.04, 100.0], ["M9", 406.04, 104.0], ["M9", 406.04, 108.0], ["M9", 416.04, 92.0], ["M9", 416.04, 96.0], ["M9", 416.04, 100.0], ["M9", 416.04, 104.0], ["M9", 416.04, 108.0],
  ["M9", 6.04, 132.0], ["M9", 6.04, 136.0], ["M9", 6.04, 140.0], ["M9", 6.04, 144.0], ["M9", 6.04, 148.0], ["M9", 16.04, 132.0], ["M9", 16.04, 136.0], ["M9", 16.04, 140.0], ["M9", 16.04, 144.0], ["M9", 16.04, 148.0],
  ["M9", 46.04, 132.0], ["M9", 46.04, 136.0], ["M9", 46.04, 140.0], ["M9", 46.04, 144.0], ["M9", 46.04, 148.0], ["M9", 56.04, 132.0], ["M9", 56.04, 136.0], ["M9", 56.04, 140.0], ["M9", 56.04, 144.0], ["M9", 56.04, 148.0],
  ["M9", 86.04, 132.0], ["M9", 86.04, 136.0], ["M9", 86.04, 140.0], ["M9", 86.04, 144.0], ["M9", 86.04, 148.0], ["M9", 96.04, 132.0], ["M9", 96.04, 136.0], ["M9", 96.04, 140.0], ["M9", 96.04, 144.0], ["M9", 96.04, 148.0],
  ["M9", 126.04, 132.0], ["M9", 126.04, 136.0], ["M9", 126.04, 140.0], ["M9", 126.04, 144.0], ["M9", 126.04, 148.0], ["M9", 136.04, 132.0], ["M9", 136.04, 136.0], ["M9", 136.04, 140.0], ["M9", 136.04, 144.0], ["M9", 136.04, 148.0],
  ["M9", 166.04, 132.0], ["M9", 166.04, 136.0], ["M9", 166.04, 140.0], ["M9", 166.04, 144.0], ["M9", 166.04, 148.0], ["M9", 176.04, 132.0], ["M9", 176.04, 136.0], ["M9", 176.04, 140.0], ["M9", 176.04, 144.0], ["M9", 176.04, 148.0],
  ["M9", 206.04, 132.0], ["M9", 206.04, 136.0], ["M9", 206.04, 140.0], ["M9", 206.04, 144.0], ["M9", 206.04, 148.0], ["M9", 216.04, 132.0], ["M9", 216.04, 136.0], ["M9", 216.04, 140.0], ["M9", 216.04, 144.0], ["M9", 216.04, 148.0],
  ["M9", 246.04, 132.0], ["M9", 246.04, 136.0], ["M9", 246.04, 140.0], ["M9", 246.04, 144.0], ["M9", 246.04, 148.0], ["M9", 256.04, 132.0], ["M9", 256.04, 136.0], ["M9", 256.04, 140.0], ["M9", 256.04, 144.0], ["M9", 256.04, 148.0],
  ["M9", 286.04, 132.0], ["M9", 286.04, 136.0], ["M9", 286.04, 140.0], ["M9", 286.04, 144.0], ["M9", 286.04, 148.0], ["M9", 296.04, 132.0], ["M9", 296.04, 136.0], ["M9", 296.04, 140.0], ["M9", 296.04, 144.0], ["M9", 296.04, 148.0],
  ["M9", 326.04, 132.0], ["M9", 326.04, 136.0], ["M9", 326.04, 140.0], ["M9", 326.04, 144.0], ["M9", 326.04, 148.0], ["M9", 336.04, 132.0], ["M9", 336.04, 136.0], ["M9", 336.04, 140.0], ["M9", 336.04, 144.0], ["M9", 336.04, 148.0],
  ["M9", 366.04, 132.0], ["M9", 366.04, 136.0], ["M9", 366.04, 140.0], ["M9", 366.04, 144.0], ["M9", 366.04, 148.0], ["M9", 376.04, 132.0], ["M9", 376.04, 136.0], ["M9", 376.04, 140.0], ["M9", 376.04, 144.0], ["M9", 376.04, 148.0],
  ["M9", 406.04, 132.0], ["M9", 406.04, 136.0], ["M9", 406.04, 140.0], ["M9", 406.04, 144.0], ["M9", 406.04, 148.0], ["M9", 416.04, 132.0], ["M9", 416.04, 136.0], ["M9", 416.04, 140.0], ["M9", 416.04, 144.0], ["M9", 416.04, 148.0],
  ["M9", 6.04, 172.0], ["M9", 6.04, 176.0], ["M9", 6.04, 180.0], ["M9", 6.04, 184.0], ["M9", 6.04, 188.0], ["M9", 16.04, 172.0], ["M9", 16.04, 176.0], ["M9", 16.04, 180.0], ["M9", 16.04, 184.0], ["M9", 16.04, 188.0],
  ["M9", 46.04, 172.0], ["M9", 46.04, 176.0], ["M9", 46.04, 180.0], ["M9", 46.04, 184.0], ["M9", 46.04, 188.0], ["M9", 56.04, 172.0], ["M9", 56.04, 176.0], ["M9", 56.04, 180.0], ["M9", 56.04, 184.0], ["M9", 56.04, 188.0],
  ["M9", 86.04, 172.0], ["M9", 86.04, 176.0], ["M9", 86.04, 180.0], ["M9", 86.04, 184.0], ["M9", 86.04, 188.0], ["M9", 96.04, 172.0], ["M9", 96.04, 176.0], ["M9", 96.04, 180.0], ["M9", 96.04, 184.0], ["M9", 96.04, 188.0],
  ["M9", 126.04, 172.0], ["M9", 126.04, 176.0], ["M9", 126.04, 180.0], ["M9", 126.04, 184.0], ["M9", 126.04, 188.0], ["M9", 136.04, 172.0], ["M9", 136.04, 176.0], ["M9", 136.04, 180.0], ["M9", 136.04, 184.0], ["M9", 136.04, 188.0],
  ["M9", 166.04, 172.0], ["M9", 166.04, 176.0], ["M9", 166.04, 180.0], ["M9", 166.04, 184.0], ["M9", 166.04, 188.0], ["M9", 176.04, 172.0], ["M9", 176.04, 176.0], ["M9", 176.04, 180.0], ["M9", 176.04, 184.0], ["M9", 176.04, 188.0],
  ["M9", 206.04, 172.0], ["M9", 206.04, 176.0], ["M9", 206.04, 180.0], ["M9", 206.04, 184.0], ["M9", 206.04, 188.0], ["M9", 216.04, 172.0], ["M9", 216.04, 176.0], ["M9", 216.04, 180.0], ["M9", 216.04, 184.0], ["M9", 216.04, 188.0],
  ["M9", 246.04, 172.0], ["M9", 246.04, 176.0], ["M9", 246.04, 180.0], ["M9", 246.04, 184.0], ["M9", 246.04, 188.0], ["M9", 256.04, 172.0], ["M9", 256.04, 176.0], ["M9", 256.04, 180.0], ["M9", 256.04, 184.0], ["M9", 256.04, 188.0],
  ["M9", 286.04, 172.0], ["M9", 286.04, 176.0], ["M9", 286.04, 180.0], ["M9", 286.04, 184.0], ["M9", 286.04, 188.0], ["M9", 296.04, 172.0], ["M9", 296.04, 176.0], ["M9", 296.04, 180.0], ["M9", 296.04, 184.0], ["M9", 296.04, 188.0],
  ["M9", 326.04, 172.0], ["M9", 326.04, 176.0], ["M9", 326.04, 180.0], ["M9", 326.04, 184.0], ["M9", 326.04, 188.0], ["M9", 336.04, 172.0], ["M9", 336.04, 176.0], ["M9", 336.04, 180.0], ["M9", 336.04, 184.0], ["M9", 336.04, 188.0],
  ["M9", 366.04, 172.0], ["M9", 366.04, 176.0], ["M9", 366.04, 180.0], ["M9", 366.04, 184.0], ["M9", 366.04, 188.0], ["M9", 376.04, 172.0], ["M9", 376.04, 176.0], ["M9", 376.04, 180.0], ["M9", 376.04, 184.0], ["M9", 376.04, 188.0],
  ["M9", 406.04, 172.0], ["M9", 406.04, 176.0], ["M9", 406.04, 180.0], ["M9", 406.04, 184.0], ["M9", 406.04, 188.0], ["M9", 416.04, 172.0], ["M9", 416.04, 176.0], ["M9", 416.04, 180.0], ["M9", 416.04, 184.0], ["M9", 416.04, 188.0]
]
sources.VSS = [
  ["M9", 31.04, 32.0], ["M9", 31.04, 36.0], ["M9", 31.04, 40.0], ["M9", 31.04, 44.0], ["M9", 31.04, 48.0], ["M9", 41.04, 32.0], ["M9", 41.04, 36.0], ["M9", 41.04, 40.0], ["M9", 41.04, 44.0], ["M9", 41.04, 48.0],
  ["M9", 71.04, 32.0], ["M9", 71.04, 36.0], ["M9", 71.04, 40.0], ["M9", 71.04, 44.0], ["M9", 71.04, 48.0], ["M9", 81.04, 32.0], ["M9", 81.04, 36.0], ["M9", 81.04, 40.0], ["M9", 81.04, 44.0], ["M9", 81.04, 48.0],
  ["M9", 111.04, 32.0], ["M9", 111.04, 36.0], ["M9", 111.04, 40.0], ["M9", 111.04, 44.0], ["M9", 111.04, 48.0], ["M9", 121.04, 32.0], ["M9", 121.04, 36.0], ["M9", 121.04, 40.0], ["M9", 121.04, 44.0], ["M9", 121.04, 48.0],
  ["M9", 151.04, 32.0], ["M9", 151.04, 36.0], ["M9", 151.04, 40.0], ["M9", 151.04, 44.0], ["M9", 151.04, 48.0], ["M9", 161.04, 32.0], ["M9", 161.04, 36.0], ["M9", 161.04, 40.0], ["M9", 161.04, 44.0], ["M9", 161.04, 48.0],
  ["M9", 191.04, 32.0], ["M9", 191.04, 36.0], ["M9", 191.04, 40.0], ["M9", 191.04, 44.0], ["M9", 191.04, 48.0], ["M9", 201.04, 32.0], ["M9", 201.04, 36.0], ["M9", 201.04, 40.0], ["M9", 201.04, 44.0], ["M9", 201.04, 48.0],
  ["M9", 231.04, 32.0], ["M9", 231.04, 36.0], ["M9", 231.04, 40.0], ["M9", 231.04, 44.0], ["M9", 231.04, 48.0], ["M9", 241.04, 32.0], ["M9", 241.04, 36.0], ["M9", 241.04, 40.0], ["M9", 241.04, 44.0], ["M9", 241.04, 48.0],
  ["M9", 271.04, 32.0], ["M9", 271.04, 36.0], ["M9", 271.04, 40.0], ["M9", 271.04, 44.0], ["M9", 271.04, 48.0], ["M9", 281.04, 32.0], ["M9", 281.04, 36.0], ["M9", 281.04, 40.0], ["M9", 281.04, 44.0], ["M9", 281.04, 48.0],
  ["M9", 311.04, 32.0], ["M9", 311.04, 36.0], ["M9", 311.04, 40.0], ["M9", 311.04, 44.0], ["M9", 311.04, 48.0], ["M9", 321.04, 32.0], ["M9", 321.04, 36.0], ["M9", 321.04, 40.0], ["M9", 321.04, 44.0], ["M9", 321.04, 48.0],
  ["M9", 351.04, 32.0], ["M9", 351.04, 36.0], ["M9", 351.04, 40.0], ["M9", 351.04, 44.0], ["M9", 351.04, 48.0], ["M9", 361.04, 32.0], ["M9", 361.04, 36.0], ["M9", 361.04, 40.0], ["M9", 361.04, 44.0], ["M9", 361.04, 48.0],
  ["M9", 391.04, 32.0], ["M9", 391.04, 36.0], ["M9", 391.04, 40.0], ["M9", 391.04, 44.0], ["M9", 391.04, 48.0], ["M9", 401.04, 32.0], ["M9", 401.04, 36.0], ["M9", 401.04, 40.0], ["M9", 401.04, 44.0], ["M9", 401.04, 48.0],
  ["M9", 31.04, 72.0], ["M9", 31.04, 76.0], ["M9", 31.04, 80.0], ["M9", 31.04, 84.0], ["M9", 31.04, 88.0], ["M9", 41.04, 72.0], ["M9", 41.04, 76.0], ["M9", 41.04, 80.0], ["M9", 41.04, 84.0], ["M9", 41.04, 88.0],
  ["M9", 71.04, 72.0], ["M9", 71.04, 76.0], ["M9", 71.04, 80.0], ["M9", 71.04, 84.0], ["M9", 71.04, 88.0], ["M9", 81.04, 72.0], ["M9", 81.04, 76.0], ["M9", 81.04, 80.0], ["M9", 81.04, 84.0], ["M9", 81.04, 88.0],
  ["M9", 111.04, 72.0], ["M9", 111.04, 76.0], ["M9", 111.04, 80.0], ["M9", 111.04, 84.0], ["M9", 111.04, 88.0], ["M9", 121.04, 72.0], ["M9", 121.04, 76.0], ["M9", 121.04, 80.0], ["M9", 121.04, 84.0], ["M9", 121.04, 88.0],
  ["M9", 151.04, 72.0], ["M9", 151.04, 76.0], ["M9", 151.04, 80.0], ["M9", 151.04, 84.0], ["M9", 151.04, 88.0], ["M9", 161.04, 72.0], ["M9", 161.04, 76.0], ["M9", 161.04, 80.0], ["M9", 161.04, 84.0], ["M9", 161.04, 88.0],
  ["M9", 191.04, 72.0], ["M9", 191.04, 76.0], ["M9", 191.04, 80.0], ["M9", 191.04, 84.0], ["M9", 191.04, 88.0], ["M9", 201.04, 72.0], ["M9", 201.04, 76.0], ["M9", 201.04, 80.0], ["M9", 201.04, 84.0], ["M9", 201.04, 88.0],
  ["M9", 231.04, 72.0], ["M9", 231.04, 76.0], ["M9", 231.04, 80.0], ["M9", 231.04, 84.0], ["M9", 231.04, 88.0], ["M9", 241.04, 72.0], ["M9", 241.04, 76.0], ["M9", 241.04, 80.0], ["M9", 241.04, 84.0], ["M9", 241.04, 88.0],
  ["M9", 271.04, 72.0], ["M9", 271.04, 76.0], ["M9", 271.04, 80.0], ["M9", 271.04, 84.0], ["M9", 271.04, 88.0], ["M9", 281.04, 72.0], ["M9", 281.04, 76.0], ["M9", 281.04, 80.0], ["M9", 281.04, 84.0], ["M9", 281.04, 88.0],
  ["M9", 311.04, 72.0], ["M9", 311.04, 76.0], ["M9", 311.04, 80.0], ["M9", 311.04, 84.0], ["M9", 311.04, 88.0], ["M9", 321.04, 72.0], ["M9", 321.04, 76.0], ["M9", 321.04, 80.0], ["M9", 321.04, 84.0], ["M9", 321.04, 88.0],
  ["M9", 351.04, 72.0], ["M9", 351.04, 76.0], ["M9", 351.04, 80.0], ["M9", 351.04, 84.0], ["M9", 351.04, 88.0], ["M9", 361.04, 72.0], ["M9", 361.04, 76.0], ["M9", 361.04, 80.0], ["M9", 361.04, 84.0], ["M9", 361.04, 88.0],
  ["M9", 391.04, 72.0], ["M9", 391.04, 76.0], ["M9", 391.04, 80.0], ["M9", 391.04, 84.0], ["M9", 391.04, 88.0], ["M9", 401.04, 72.0], ["M9", 401.04, 76.0], ["M9", 401.04, 80.0], ["M9", 401.04, 84.0], ["M9", 401.04, 88.0],
  ["M9", 31.04, 112.0], ["M9", 31.04, 116.0], ["M9", 31.04, 120.0], ["M9", 31.04, 124.0], ["M9", 31.04, 128.0], ["M9", 41.04, 112.0], ["M9", 41.04, 116.0], ["M9", 41.04, 120.0], ["M9", 41.04, 124.0], ["M9", 41.04, 128.0],
  ["M9", 71.04, 112.0], ["M9", 71.04, 116.0], ["M9", 71.04, 120.0], ["M9", 71.04, 124.0], ["M9", 71.04, 128.0], ["M9", 81.04, 112.0], ["M9", 81.04, 116.0], ["M9", 81.04, 120.0], ["M9", 81.04, 124.0], ["M9", 81.04, 128.0],
  ["M9", 111.04, 112.0], ["M9", 111.04, 116.0], ["M9", 111.04, 120.0], ["M9", 111.04, 124.0], ["M9", 111.04, 128.0], ["M9", 121.04, 112.0], ["M9", 121.04, 116.0], ["M9", 121.04, 120.0], ["M9", 121.04, 124.0], ["M9", 121.04, 128.0],
  ["M9", 151.04, 112.0], ["M9", 151.04, 116.0], ["M9", 151.04, 120.0], ["M9", 151.04, 124.0], ["M9", 151.04, 128.0], ["M9", 161.04, 112.0], ["M9", 161.04, 116.0], ["M9", 161.04, 120.0], ["M9", 161.04, 124.0], ["M9", 161.04, 128.0],
  ["M9", 191.04, 112.0], ["M9", 191.04, 116.0], ["M9", 191.04, 120.0], ["M9", 191.04, 124.0], ["M9", 191.04, 128.0], ["M9", 201.04, 112.0], ["M9", 201.04, 116.0], ["M9", 201.04, 120.0], ["M9", 201.04, 124.0], ["M9", 201.04, 128.0],
  ["M9", 231.04, 112.0], ["M9", 231.04, 116.0], ["M9", 231.04, 120.0], ["M9", 231.04, 124.0], ["M9", 231.04, 128.0], ["M9", 241.04, 112.0], ["M9", 241.04, 116.0], ["M9", 241.04, 120.0], ["M9", 241.04, 124.0], ["M9", 241.04, 128.0],
  ["M9", 271.04, 112.0], ["M9", 271.04, 116.0], ["M9", 271.04, 120.0], ["M9", 271.04, 124.0], ["M9", 271.04, 128.0], ["M9", 281.04, 112.0], ["M9", 281.04, 116.0], ["M9", 281.04, 120.0], ["M9", 281.04, 124.0], ["M9", 281.04, 128.0],
  ["M9", 311.04, 112.0], ["M9", 311.04, 116.0], ["M9", 311.04, 120.0], ["M9", 311.04, 124.0], ["M9", 311.04, 128.0], ["M9", 321.04, 112.0], ["M9", 321.04, 116.0], ["M9", 321.04, 120.0], ["M9", 321.04, 124.0], ["M9", 321.04, 128.0],
  ["M9", 351.04, 112.0], ["M9", 351.04, 116.0], ["M9", 351.04, 120.0], ["M9", 351.04, 124.0], ["M9", 351.04, 128.0], ["M9", 361.04, 112.0], ["M9", 361.04, 116.0], ["M9", 361.04, 120.0], ["M9", 361.04, 124.0], ["M9", 361.04, 128.0],
  ["M9", 391.04, 112.0], ["M9", 391.04, 116.0], ["M9", 391.04, 120.0], ["M9", 391.04, 124.0], ["M9", 391.04, 128.0], ["M9", 401.04, 112.0], ["M9", 401.04, 116.0], ["M9", 401.04, 120.0], ["M9", 401.04, 124.0], ["M9", 401.04, 128.0],
  ["M9", 31.04, 152.0], ["M9", 31.04, 156.0], ["M9", 31.04, 160.0], ["M9", 31.04, 164.0], ["M9", 31.04, 168.0], ["M9", 41.04, 152.0], ["M9", 41.04, 156.0], ["M9", 41.04, 160.0], ["M9", 41.04, 164.0], ["M9", 41.04, 168.0],
  ["M9", 71.04, 152.0], ["M9", 71.04, 156.0], ["M9", 71.04, 160.0], ["M9", 71.04, 164.0], ["M9", 71.04, 168.0], ["M9", 81.04, 152.0], ["M9", 81.04, 156.0], ["M9", 81.04, 160.0], ["M9", 81.04, 164.0], ["M9", 81.04, 168.0],
  ["M9", 111.04, 152.0], ["M9", 111.04, 156.0], ["M9", 111.04, 160.0], ["M9", 111.04, 164.0], ["M9", 111.04, 168.0], ["M9", 121.04, 152.0], ["M9", 121.04, 156.0], ["M9", 121.04, 160.0], ["M9", 121.04, 164.0], ["M9", 121.04, 168.0],
  ["M9", 151.04, 152.0], ["M9", 151.04, 156.0], ["M9", 151.04, 160.0], ["M9", 151.04, 164.0], ["M9", 151.04, 168.0], ["M9", 161.04, 152.0], ["M9", 161.04, 156.0], ["M9", 161.04, 160.0], ["M9", 161.04, 164.0], ["M9", 161.04, 168.0],
  ["M9", 191.04, 152.0], ["M9", 191.04, 156.0], ["M9", 191.04, 160.0], ["M9", 191.04, 164.0], ["M9", 191.04, 168.0], ["M9", 201.04, 152.0], ["M9", 201.04, 156.0], ["M9", 201.04, 160.0], ["M9", 201.04, 164.0], ["M9", 201.04, 168.0],
  ["M9", 231.04, 152.0], ["M9", 231.04, 156.0], ["M9", 231.04, 160.0], ["M9", 231.04, 164.0], ["M9", 231.04, 168.0], ["M9", 241.04, 152.0], ["M9", 241.04, 156.0], ["M9", 241.04, 160.0], ["M9", 241.04, 164.0], ["M9", 241.04, 168.0],
  ["M9", 271.04, 152.0], ["M9", 271.04, 156.0], ["M9", 271.04, 160.0], ["M9", 271.04, 164.0], ["M9", 271.04, 168.0], ["M9", 281.04, 152.0], ["M9", 281.04, 156.0], ["M9", 281.04, 160.0], ["M9", 281.04, 164.0], ["M9", 281.04, 168.0],
  ["M9", 311.04, 152.0], ["M9", 311.04, 156.0], ["M9", 311.04, 160.0], ["M9", 311.04, 164.0], ["M9", 311.04, 168.0], ["M9", 321.04, 152.0], ["M9", 321.04, 156.0], ["M9", 321.04, 160.0], ["M9", 321.04, 164.0], ["M9", 321.04, 168.0],
  ["M9", 351.04, 152.0], ["M9", 351.04, 156.0], ["M9", 351.04, 160.0], ["M9", 351.04, 164.0], ["M9", 351.04, 168.0], ["M9", 361.04, 152.0], ["M9", 361.04, 156.0], ["M9", 361.04, 160.0], ["M9", 361.04, 164.0], ["M9", 361.04, 168.0],
  ["M9", 391.04, 152.0], ["M9", 391.04, 156.0], ["M9", 391.04, 160.0], ["M9", 391.04, 164.0], ["M9", 391.04, 168.0], ["M9", 401.04, 152.0], ["M9", 401.04, 156.0], ["M9", 401.04, 160.0], ["M9", 401.04, 164.0], ["M9", 401.04, 168.0],
  ["M9", 31.04, 192.0], ["M9", 31.04, 196.0], ["M9", 31.04, 200.0], ["M9", 31.04, 203.54], ["M9", 41.04, 192.0], ["M9", 41.04, 196.0], ["M9", 41.04, 200.0], ["M9", 41.04, 203.54],
  ["M9", 71.04, 192.0], ["M9", 71.04, 196.0], ["M9", 71.04, 200.0], ["M9", 71.04, 203.54], ["M9", 81.04, 192.0], ["M9", 81.04, 196.0], ["M9", 81.04, 200.0], ["M9", 81.04, 203.54],
  ["M9", 111.04, 192.0], ["M9", 111.04, 196.0], ["M9", 111.04, 200.0], ["M9", 111.04, 203.54], ["M9", 121.04, 192.0], ["M9", 121.04, 196.0], ["M9", 121.04, 200.0], ["M9", 121.04, 203.54],
  ["M9", 151.04, 192.0], ["M9", 151.04, 196.0], ["M9", 151.04, 200.0], ["M9", 151.04, 203.54], ["M9", 161.04, 192.0], ["M9", 161.04, 196.0], ["M9", 161.04, 200.0], ["M9", 161.04, 203.54],
  ["M9", 191.04, 192.0], ["M9", 191.04, 196.0], ["M9", 191.04, 200.0], ["M9", 191.04, 203.54], ["M9", 201.04, 192.0], ["M9", 201.04, 196.0], ["M9", 201.04, 200.0], ["M9", 201.04, 203.54],
  ["M9", 231.04, 192.0], ["M9", 231.04, 196.0], ["M9", 231.04, 200.0], ["M9", 231.04, 203.54], ["M9", 241.04, 192.0], ["M9", 241.04, 196.0], ["M9", 241.04, 200.0], ["M9", 241.04, 203.54],
  ["M9", 271.04, 192.0], ["M9", 271.04, 196.0], ["M9", 271.04, 200.0], ["M9", 271.04, 203.54], ["M9", 281.04, 192.0], ["M9", 281.04, 196.0], ["M9", 281.04, 200.0], ["M9", 281.04, 203.54],
  ["M9", 311.04, 192.0], ["M9", 311.04, 196.0], ["M9", 311.04, 200.0], ["M9", 311.04, 203.54], ["M9", 321.04, 192.0], ["M9", 321.04, 196.0], ["M9", 321.04, 200.0], ["M9", 321.04, 203.54],
  ["M9", 351.04, 192.0], ["M9", 351.04, 196.0], ["M9", 351.04, 200.0], ["M9", 351.04, 203.54], ["M9", 361.04, 192.0], ["M9", 361.04, 196.0], ["M9", 361.04, 200.0], ["M9", 361.04, 203.54],
  ["M9", 391.04, 192.0], ["M9", 391.04, 196.0], ["M9", 391.04, 200.0], ["M9", 391.04, 203.54], ["M9", 401.04, 192.0], ["M9", 401.04, 196.0], ["M9", 401.04, 200.0], ["M9", 401.04, 203.54]
]

# FROZEN BASE
# Everything of the top's own is the release's.
[frozen]
start = "build/pnr/top/results/asap7/top/base/6_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the top is reassembled from its release database around the patched controller"

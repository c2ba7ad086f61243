# RELEASE 1.5
# The controller with the counter-saturation error bit and version 0x03,
# made by a metal-only change on the spare cells of the routed controller of
# release 1.4 (eco/). The limits and budgets are the base's.
include = ["signoff/cre_slot_ctrl.limits.toml", "constraints/budgets/cre_slot_ctrl.toml"]
design = "build/eco/src/designs/cre_slot_ctrl.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cre_slot_ctrl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_slot_ctrl_shift.sdc"]

# PORT BUDGETS
# They stand in constraints/budgets/cre_slot_ctrl.toml, which the
# controller's constraints and the top's layout read too.

# LAYOUT
[files]
synth = "build/eco/syn/ctrl/cre_slot_ctrl.v"
def = "build/pnr/ctrl/results/asap7/ctrl/eco/6_final.def"
gds = "build/pnr/ctrl/results/asap7/ctrl/eco/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.v"]

# The bench builds the whole engine, so it also needs the lanes' memory
# models.
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/tb/models/fakeregfile_64x64.v"]

# CLOCK DOMAIN CROSSINGS
# The register bridge between hclk and clk. Its resets come from registers of
# their own domains, so the resets cross nothing here.
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_bus.request", "u_bridge_bus.alive"]
reason = "the bus half's request and its reset state, each into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_core.acknowledge", "u_bridge_core.link", "u_scoreboard.ready_for_bus", "u_regs.irq"]
reason = "the core half's acknowledge, its reset state, the core's ready status and the error interrupt, each into a two-flop synchronizer on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_bus.address", "u_bridge_bus.write", "u_bridge_bus.write_data"]
reason = "address and write data stay still while the request is high, and the core half takes them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.read_data", "u_bridge_core.read_error"]
reason = "read data and error stay still while the acknowledge is high, and the bus half takes them only after its synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into three clk chains and an hclk chain after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test mode acts only on the top's reset synchronizers; the controller keeps the port so that all partitions share one scan interface"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "an AHB-Lite slave of single-word registers ignores burst and protection, and tells a transfer from idle and busy by HTRANS[1] alone"

[[allow]]
what = "unread_input"
names = ["sts_wseq[6]", "sts_wseq[7]", "sts_wseq[8]", "sts_wseq[9]", "sts_wseq[10]", "sts_wseq[11]", "sts_wseq[12]", "sts_wseq[13]", "sts_wseq[14]", "sts_wseq[15]", "sts_wseq[16]", "sts_wseq[17]", "sts_wseq[18]", "sts_wseq[19]", "sts_wseq[20]", "sts_wseq[21]", "sts_wseq[22]", "sts_wseq[23]"]
reason = "the lanes advance together, so the controller clears its pending bits from lane 0's write reports; the other lanes' sequence numbers are the same and unread"

# FROZEN BASE
# The change starts from the routed controller of release 1.4, rebuilt by
# make. Every cell, filler and tap stays where it is; only wires and vias on
# M1 to M5 may change (the plan's section Design for ECO).
[frozen]
start = "build/pnr/ctrl/results/asap7/ctrl/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only change: the base masks, M6 to M9 and the vias from V5 up stay as released; the branches to the matched signals reach M5 (the plan's section Design for ECO)"

# ECO GOALS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 97

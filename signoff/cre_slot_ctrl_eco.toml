# RELEASE 1.3
# The controller with the result-overflow error bit, made by a functional ECO
# on the routed controller of release 1.2 (eco/). The limits and budgets are
# the base's.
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
# The ECO starts from the routed controller of release 1.2, rebuilt by make.
# The except list holds the cells that eco_patch.tsv of the stage lists as
# removed, and its new registers.
[frozen]
start = "build/pnr/ctrl/results/asap7/ctrl/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_17516_", "_17532_", "_17533_", "_17534_", "_17535_", "_17536_", "_17537_", "_17538_", "_17539_",
  "_17540_", "_17541_", "_17542_", "_17543_", "_17544_", "_17545_", "_17546_", "_17547_", "_17548_",
  "_17549_", "_17550_", "_17551_", "_17552_", "_17553_", "_17554_", "_17555_", "_17556_", "_17557_",
  "_17558_", "u_regs.irq_enable[10]*", "u_regs.error_status[10]*"]
reason = "the cells listed first are the old cone of the bridge read data bit 10, which the copied cone leaves with no load, so the patch removes them; the last two are the new error status and interrupt enable flops of bit 10, on the clock nets of their neighbours"

# ECO GOALS
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 300

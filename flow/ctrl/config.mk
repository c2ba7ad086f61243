export DESIGN_NAME = cre_slot_ctrl
export DESIGN_NICKNAME = ctrl
MEMORIES = fakeram_256x64
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# FLOORPLAN
# At 32 groups about 2,760 um2 of placed cells and taps beside 1,404 um2 of
# scoreboard take 7,750 um2 at 54%. A width of 80.352 um leaves channels of
# 4.8 um to the lanes in the column above the monitor, and 98.82 um of height
# gives the area on the row grid.
export DIE_AREA = 0 0 80.352 98.82
export CORE_AREA = 0.54 0.54 79.812 98.28
export FOOTPRINT_TCL = $(LAYOUT_SCRIPTS)/ctrl_floorplan.tcl
export PDN_TCL = $(LAYOUT_SCRIPTS)/partition_grid.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# PLACEMENT
# At the flow's density of 0.6 the cells filled about three quarters of the
# free rows, and the 2,061 hold buffers added after placement raised the
# fullest bins to 90% and more, where the global route overflowed. The
# density sits a tenth of the free room above what the cells need, about
# 0.52, and the routing estimate aims at 90% of capacity, as in the lane.
export PLACE_DENSITY_LB_ADDON = 0.1
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9

# SCAN
# Chains 0 to 2 shift on clk and chain 3 on hclk. The bridge and interrupt
# synchronizers stay off the chains.
export SCAN_CHAINS = clk clk clk hclk
export SCAN_EXCLUDE = *sync*.stage_*

# SPARE CELLS
# Besides the kits, the reserve builds release 1.3's change twice over: its
# 37 gates of each kind and its 2 flops, doubled. Groups near the bridge's
# registers take hclk flops.
export SPARE_CLOCKS = clk hclk
# The version byte's tie pairs (rtl/cre_version.sv)
export VERSION_TIES = u_regs.u_version.u_bit*
export SPARE_RESERVE = OA332x1:30 INVx1:10 AND4x1:6 AO32x1:6 OR2x2:4 AND3x1:4 AND2x2:4 OR3x1:2 OAI22x1:2 \
  NAND2x1:2 AOI21x1:2 AND5x1:2 flop:4

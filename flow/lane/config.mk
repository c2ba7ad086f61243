export DESIGN_NAME = cre_lane
export DESIGN_NICKNAME = lane
MEMORIES = fakeram_256x128 fakeram7_256x32 fakeregfile_64x64
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# FLOORPLAN
# About 2,000 um2 of placed cells and taps beside 4,682 um2 of memories take
# 12,900 um2 at 52%. Row pieces of 14 um beside the retain files, which the
# taps need, ask for a width of 79.488 um, and 165.24 um of height gives the
# area on the site, track and row grid. The core keeps one row pair inside the
# die.
export DIE_AREA = 0 0 79.488 165.24
export CORE_AREA = 0.54 0.54 78.948 164.7
export FOOTPRINT_TCL = $(LAYOUT_SCRIPTS)/lane_floorplan.tcl
export PDN_TCL = $(LAYOUT_SCRIPTS)/partition_grid.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# PLACEMENT
# The routing estimate of global placement left its busiest bins at 104% to
# 106% of capacity, and the global route overflowed there. Placement aims at
# 90% instead.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9

# SCAN
export SCAN_CHAINS = clk clk clk

# SPARE CELLS
# At a reach of 25 um the lane took 11 groups, and the tree builder's tree
# came out within 12 to 14 ps, with the memories clocked as late as the
# flops: their inputs then took 840 to 850 hold buffers (trials spare_t2 and
# spare_t3b). At 27 um, 8 groups, the tree spread 58 ps with the memories
# early, and 224 sufficed (spare_t3a), with the farthest register 27.4 um
# from a group.
export SPARE_REACH = 27

export PLATFORM = asap7
LAYOUT_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/scripts)

# LIBRARIES
# RVT comes first, so flops, ties and clock buffers are RVT. The flow works at
# the slow and fast corners, and the typical one serves the partitions' views.
# The memories have typical views only, so the same view serves every corner.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS += $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS += $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLOW_BLOCK_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(FAST_BLOCK_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TYPICAL_BLOCK_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export POST_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/scan_swap.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_SCRIPTS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(LAYOUT_SCRIPTS)/placed_repair.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_SCRIPTS)/placed_gate.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
# Each memory's clock pins get a buffer of their own before the tree is
# built, so that the tree balances them with the flops. Port budgets follow
# the tree, so the flow's repair after the tree is replaced by one that reads
# the level's constraints again first.
export MEMORIES
export MEMORY_CLOCK_BUFFER = BUFx4_ASAP7_75t_R
export LEVEL_SDC = $(abspath $(LAYOUT_SCRIPTS)/../../constraints/$(DESIGN_NAME).sdc)
export PRE_CTS_TCL = $(LAYOUT_SCRIPTS)/memory_clock_buffers.tcl
export POST_CTS_TCL = $(LAYOUT_SCRIPTS)/clock_tree_done.tcl
export LAYOUT_SCRIPTS_DIR = $(LAYOUT_SCRIPTS)
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10

# HOLD MARGINS
# The plan derives them under "Hold margins" from the hold slack of every
# endpoint on the layouts of run closure at the fast corner, read from the
# global route's estimate, the routed extraction and sign-off's extraction.
# Before routing, repair keeps HOLD_SLACK_MARGIN in hand, which covers what
# routing takes from all but the last 5% of the endpoints near the margin
# (6.6 ps in the lane, 5.7 ps at the top, 2.4 ps in the controller), rounded
# up. The routing ECO then mends, on the routed extraction, what routing took
# further, up to ECO_HOLD_MARGIN, which covers the most that sign-off's
# extraction read below the routed one at an endpoint near the margin (5.8
# ps at the top, 4.0 ps in the lane, 2.8 ps in the controller). Hold is
# repaired once before routing, on the global route, where the estimate is
# closest to the routed wires; the repair after the tree sizes for setup
# alone. The top keeps a margin of its own (flow/top/config.mk).
export HOLD_SLACK_MARGIN = 8
export ECO_HOLD_MARGIN ?= 6
export HOLD_DELAY_CELLS ?=

# ROUTING ECO
# The routed block is extracted, and its setup misses up to this margin and
# its hold misses up to ECO_HOLD_MARGIN are repaired there.
export ECO_SETUP_MARGIN = 10

# SPARE CELLS
# The plan's section Design for ECO derives the kit, the reserve and the
# grid. Groups stand on tiles of at most SPARE_PITCH um, each placed within
# SPARE_REACH um of its tile's registers, and hold whole kits up to
# SPARE_SHARE percent of the placed cells' area. "flop" is the level's own
# scan flop. A tie holds at most SPARE_TIE_PINS inputs.
export SPARE_SUFFIX = ASAP7_75t_R
export SPARE_PITCH = 40
export SPARE_REACH = 25
export SPARE_SHARE = 2.0
export SPARE_TIE_PINS = 12
export SPARE_KIT = INVx1:2 NAND2x1:2 NOR2x1:2 AND2x2:1 OR2x2:1 AOI21x1:1 OAI21x1:1 AO22x1:1 AOI22x1:1 XOR2x1:1 \
  BUFx4:1 HB1xp67:1 flop:2
export SPARE_CLOCKS ?= clk

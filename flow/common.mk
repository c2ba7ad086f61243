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
# the level's constraints again first. Hold is repaired with a margin for the
# flat timing of the whole chip, which reads a few picoseconds worse.
export MEMORIES
export MEMORY_CLOCK_BUFFER = BUFx4_ASAP7_75t_R
export LEVEL_SDC = $(abspath $(LAYOUT_SCRIPTS)/../../constraints/$(DESIGN_NAME).sdc)
export PRE_CTS_TCL = $(LAYOUT_SCRIPTS)/memory_clock_buffers.tcl
export POST_CTS_TCL = $(LAYOUT_SCRIPTS)/clock_tree_done.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 20

# ROUTING ECO
# The routed block is extracted and its setup misses sized up to this margin.
# The partitions' views carry this extraction, which read the lane 6.6 ps
# worse than sign-off's, and the top times the lanes' own paths from them.
export ECO_SETUP_MARGIN = 10

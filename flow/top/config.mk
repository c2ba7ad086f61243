export DESIGN_NAME = afton_cre
export DESIGN_NICKNAME = top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# PARTITIONS
export ADDITIONAL_LEFS += $(ABSTRACT_DIR)/cre_lane.lef $(ABSTRACT_DIR)/cre_slot_ctrl.lef
# The layout times them by their budgeted views, and the top's own views for
# hand-off by their real ones.
BLOCK_VIEWS ?= budget
ifeq ($(BLOCK_VIEWS),budget)
SLOW_BLOCK_LIBS = $(ABSTRACT_DIR)/cre_lane_budget_slow.lib $(ABSTRACT_DIR)/cre_slot_ctrl_budget_slow.lib
FAST_BLOCK_LIBS = $(ABSTRACT_DIR)/cre_lane_budget_fast.lib $(ABSTRACT_DIR)/cre_slot_ctrl_budget_fast.lib
else
SLOW_BLOCK_LIBS = $(ABSTRACT_DIR)/cre_lane_slow.lib $(ABSTRACT_DIR)/cre_slot_ctrl_slow.lib
FAST_BLOCK_LIBS = $(ABSTRACT_DIR)/cre_lane_fast.lib $(ABSTRACT_DIR)/cre_slot_ctrl_fast.lib
endif
TYPICAL_BLOCK_LIBS = $(ABSTRACT_DIR)/cre_lane_typical.lib $(ABSTRACT_DIR)/cre_slot_ctrl_typical.lib
export ADDITIONAL_GDS = $(ABSTRACT_DIR)/cre_lane.gds $(ABSTRACT_DIR)/cre_slot_ctrl.gds

# FLOORPLAN
# Twice as wide as high: a 25.38 um south band, the 165.24 um lanes and a
# 17.82 um north band, in a core one row pair inside the die. The column
# between lane 0 and lane 1 takes the controller with 4.3 um channels, and
# its place keeps the channel east of the monitor under 12 um and leaves the
# aligner 37 um west of it. The south band is the one made taller, since it
# raises the lanes' top faster than the keep-out and so gives the controller
# its 99 um of height.
export DIE_AREA = 0 0 419.04 209.52
export CORE_AREA = 0.54 0.54 418.5 208.98
export SOUTH_BAND = 25.38
export NORTH_BAND = 17.82
export WEST_CHANNEL = 2.16
export COLUMN_WIDTH = 88.992
export MONITOR_KEEPOUT = 40.0
export FOOTPRINT_TCL = $(LAYOUT_SCRIPTS)/top_floorplan.tcl
export PDN_TCL = $(LAYOUT_SCRIPTS)/top_grid.tcl
export POST_PDN_TCL = $(LAYOUT_SCRIPTS)/top_grid_done.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SCAN
# The top's clk flops follow the lanes' chains on ports 2 to 13, each lane's
# share taken from the flops nearest it, and its hclk flops follow the
# controller's hclk chain on port 15. Ports 0, 1 and 14 carry the
# controller's clk chains alone. The reset synchronizers stay off the chains,
# and the first flop behind each ends none.
export SCAN_CHAINS = - - clk clk clk clk clk clk clk clk clk clk clk clk - hclk
export SCAN_EXCLUDE = *sync*.stage_*
export SCAN_FIRST_STAGES = u_reset.*_first_n*
# The partitions' own stitch records, beside this level's in the layout
# folder, give the clock and length of each chain in front.
export SCAN_PARTITION_RECORDS = cre_lane=$(WORK_HOME)/../lane/results/asap7/lane/base/scan_chains.txt \
  cre_slot_ctrl=$(WORK_HOME)/../ctrl/results/asap7/ctrl/base/scan_chains.txt
# A hop from a partition's last flop to the top's first flop crosses from
# the partition's tree to the top's. In run release_1.4_candidate flat
# timing read the hold of u_lane1/scan_out[2] 6.1 ps below its budget at
# SS, where the top's first flop stands by the lane's pin and lane 1 is
# clocked 8.4 ps before the top; each such hop therefore passes one delay
# cell.
export SCAN_PARTITION_DELAY = HB1xp67_ASAP7_75t_R

# PORT BUFFERS
# A port that global placement's kept repairs leave meeting logic gets a
# buffer of its own before detailed placement (placed_repair.tcl).
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R

# CLOCK DISTRIBUTION
# The project's own trunk, column taps and heads (top_clock.tcl), the tree
# builder's trees below the heads alone, and a balance of the taps and heads
# after the tree (top_clock_balance.tcl) and again on the routed extraction
# (top_clock_routed.tcl), derived in the plan under "Top clock
# distribution". The trunk's nets route on M6 and M7 with a rule of double
# spacing, and are timed from those layers while the tree is balanced. The
# trunk's cells are SLVT, the fastest, since the lanes' registers, which the
# trunk reaches last, set the top's latency; they are 8 cells. The column
# buffers, the heads and the delay chains are RVT, like the tree builder's cells, apart from the
# chains' last cells, which may take a size from CLOCK_DELAY_SIZES. The taps
# and heads aim at the mean of the lanes' register arrivals
# (CLOCK_BALANCE_AIM), within CLOCK_BALANCE_TOLERANCE ps. On the routed
# extraction one round narrowed the spread of what aims at the target in
# each of three trials (40.8 to 19.8, 35.4 to 22.8 and 13.2 to 6.2 ps), and a
# second widened it in two of them (to 23.5 and 13.6 ps), so the flow makes
# one (CLOCK_ROUTED_ROUNDS; runs/clock.rst).
export PRE_CTS_TCL = $(LAYOUT_SCRIPTS)/top_clock.tcl
export CLOCK_BALANCE_TCL = $(LAYOUT_SCRIPTS)/top_clock_balance.tcl
export MIN_CLK_ROUTING_LAYER = M6
export CLOCK_TRUNK_LAYERS = M6 M7
export CLOCK_TRUNK_CELL = BUFx12f_ASAP7_75t_SL
export CLOCK_ROOT_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_COLUMN_CELL = BUFx12f_ASAP7_75t_R
export CLOCK_ROOT_REACH = 100
export CLOCK_HEAD_CELL = BUFx8_ASAP7_75t_R
export CLOCK_LEAF_CELL = BUFx8_ASAP7_75t_R
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R
export CLOCK_DELAY_SIZES = BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L
export CLOCK_DRIVER_SIZES = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export CLOCK_BALANCE_AIM = mean
export CLOCK_BALANCE_TOLERANCE = 3
export CLOCK_ROUTED_ROUNDS = 1

# CLOCK TREE AND HOLD
# The global route's estimate reads many of the top's paths worse than the
# routed extraction does: in run closure routing gave back up to 33.8 ps of
# hold at an endpoint. The top therefore repairs hold on the routed
# extraction, in the routing ECO, and before routing pads only the endpoints
# that miss by more than that, taken as 40 ps. Its port registers miss by 30
# to 45 ps, which one delay cell pads where BUFx2 takes three to five, so
# hold repair may use them. The ECO's margin covers the 10.5 ps by which
# flat timing read the hold of result_valid below the ECO's extraction, as
# the register nearest the mean arrival differs between the sessions.
export HOLD_SLACK_MARGIN = -40
export ECO_HOLD_MARGIN = 12
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# FINISH
# The top has no supply pins: sign-off feeds its M9 straps at points that
# stand for the die's bumps. The flow's own drop analysis, which needs pins,
# is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

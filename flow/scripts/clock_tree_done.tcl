# CLOCK BALANCE
if {[info exists ::env(CLOCK_BALANCE_TCL)] && $::env(CLOCK_BALANCE_TCL) ne ""} {
  source $::env(CLOCK_BALANCE_TCL)
  detailed_placement
}

# SCAN ORDER
# The chains are ordered again by the tree's leaves before any repair.
source $::env(LAYOUT_SCRIPTS_DIR)/scan_order.tcl

# PORT BUDGETS
# Port delays count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again before setup and hold
# are repaired.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

# REPAIR
# Setup is repaired on the placement's estimate. Hold is left to the global
# route's repair, on estimates closer to the routed wires, and to the routing
# ECO, so that no buffer is spent on a miss that the placement's estimate
# alone shows. Setup repair still mends the few hold misses that its own
# sizing makes (16 buffers at the top, 44 in the lane and 5 in the controller
# in the first build with it).
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -max_buffer_percent 100
detailed_placement
check_placement -verbose

# PORT BUDGETS
# Port delays count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again before setup and hold
# are repaired.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

# REPAIR
# Setup is repaired on the placement's estimate. Hold is repaired here only
# where the level asks for it (CTS_REPAIR_HOLD); elsewhere the global route's
# repair, on estimates closer to the routed wires, pads the hold paths once,
# so that no buffer is spent on a miss that the placement's estimate alone
# shows. Hold repair may add as many buffers as it needs, not only a fifth of
# the cell count.
if {$::env(CTS_REPAIR_HOLD)} {
  repair_timing_helper -max_buffer_percent 100
} else {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -max_buffer_percent 100
}
detailed_placement
check_placement -verbose

# PORT BUDGETS
# Port delays count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again before setup and hold
# are repaired.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

# Every scan flop's shift input needs a hold buffer or more, so hold repair
# may add as many buffers as it needs, not only a fifth of the cell count.
repair_timing_helper -max_buffer_percent 100
detailed_placement
check_placement -verbose

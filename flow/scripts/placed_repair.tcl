# SETUP REPAIR
# Setup is repaired on placed wires before legalization, so the placed
# figures hold the scan flops' and port buffers' loads. Hold waits for the
# clock tree. The detailed placement step sets no cells aside, so this
# does, as the earlier steps do.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup

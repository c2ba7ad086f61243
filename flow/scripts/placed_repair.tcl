# SETUP REPAIR
# The detailed placement step sets no cells aside, so this one does, as the
# earlier steps do.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup

# SETUP REPAIR
# The detailed placement step sets no cells aside, so this one does, as the
# earlier steps do.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup

# SPARE CELLS
# The spare groups and the version ties stood firm through global placement
# and repair; detailed placement now legalizes them with the rest.
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set spare [expr {[regexp {^spare\d+_} $name] || ([info exists ::env(VERSION_TIES)] && [string match $::env(VERSION_TIES) $name])}]
  if {$spare && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

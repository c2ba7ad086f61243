# MONITOR KEEP-OUT
foreach obstruction $::grid_margins {
  odb::dbObstruction_destroy $obstruction
}

# PORT BUFFERS
# Timing-driven global placement keeps the repairs it makes, and may leave a
# port meeting logic with no buffer between (contrib0_valid at the top in run
# release_1.4_candidate2, which sign-off's electrical check failed). Such a port gets a
# buffer of its own here, and its net is kept out of later repairs.
proc port_buffer_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(BUF|HB)} [$master getName]]}]
}
set port_buffers 0
foreach bterm [expr {[info exists ::env(PORT_BUFFER_CELL)] ? [[ord::get_db_block] getBTerms] : {}}] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    # Clock ports are left to the tree.
    if {[[$iterm getMTerm] getName] in {CLK GCLK}} {
      set bare 0
      break
    }
    set input [$iterm isInputSignal]
    if {([$bterm getIoType] eq "INPUT") == $input && ![port_buffer_cell [$iterm getInst]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
      -buffer_name port_buffer -net_name port_buffer
    $net setDoNotTouch 1
    incr port_buffers
    utl::info FLW 848 "Port [$bterm getName] met logic with no buffer between; a buffer now stands in front of it."
  }
}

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

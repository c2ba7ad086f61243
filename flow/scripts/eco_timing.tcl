source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

proc report_eco {step} {
  set setup [sta::format_time [sta::worst_slack_cmd max] 2]
  set hold [sta::format_time [sta::worst_slack_cmd min] 2]
  puts "eco: $step setup $setup ps, hold $hold ps"
}

# EXTRACTION
# The repairs before routing worked from estimated wires. The routed block is
# extracted here as in the final report, and the repair reads that.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
read_spef $::env(RESULTS_DIR)/5_4_eco.spef
report_eco routed

# SIZING
# Only cells on failing paths are sized up, and no buffer is added or
# removed, so that every net keeps its pins and its extracted wire.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down
report_eco sized
detailed_placement
check_placement -verbose

# ROUTING
# The wires of every net on a resized or moved cell are dropped, and the
# router routes them again along their global guides.
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr changed
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells resized or moved, [dict size $nets] nets routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}

# CHECK
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
read_spef $::env(RESULTS_DIR)/5_4_eco.spef
report_eco "routed again"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

proc report_eco {step} {
  set setup [sta::format_time [sta::worst_slack_cmd max] 2]
  set hold [sta::format_time [sta::worst_slack_cmd min] 2]
  puts "eco: $step setup $setup ps, hold $hold ps"
}

proc count_hold_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# EXTRACTION
# The repairs before routing worked from estimated wires. The routed block is
# extracted here as in the final report; the timer takes the extraction only
# through a SPEF, at every corner.
set extraction [list -ext_model_file $::env(RCX_RULES)]
define_process_corner -ext_model_index 0 X
extract_parasitics {*}$extraction
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
read_spef $::env(RESULTS_DIR)/5_4_eco.spef
report_eco routed
set holds_before [count_hold_buffers]

# REPAIR
# Setup misses up to ECO_SETUP_MARGIN are repaired, and hold misses up to
# ECO_HOLD_MARGIN, the margin that sign-off and flat timing were measured to
# need beyond this extraction. Hold pads only the endpoints that miss, and
# may use the level's delay cells (HOLD_DELAY_CELLS). The router routes each round's changed nets
# again and the round is extracted again; a round that loses is undone. The
# fillers come out first, so that new cells find room, and go back after.
remove_fillers
set delay_cells [expr {$::env(HOLD_DELAY_CELLS) eq "" ? {} : [get_lib_cells $::env(HOLD_DELAY_CELLS)]}]
if {[llength $delay_cells]} {
  unset_dont_use $delay_cells
}
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args $extraction -repair_args {-skip_pin_swap -skip_gate_cloning} -hold_args {-hold_missed_only} -skip_antennas
if {[llength $delay_cells]} {
  set_dont_use $delay_cells
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
puts "eco: [expr {[count_hold_buffers] - $holds_before}] hold buffers added"

# CHECK
extract_parasitics {*}$extraction
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
read_spef $::env(RESULTS_DIR)/5_4_eco.spef
report_eco "repaired"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Routed stages are extracted, global routes are estimated from their
# guides and earlier stages from the placement.
switch $::env(REPORT_PARASITICS) {
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  }
  global {
    read_guides $::env(RESULTS_DIR)/route.guide
    estimate_parasitics -global_routing
  }
  default {
    estimate_parasitics -placement
  }
}

# SUMMARY
# Setup and hold are the worst of the slow and the fast corner.
set report $::env(REPORTS_DIR)/${stage}_timing.rpt
set summary [open $report w]
puts $summary "design $::env(DESIGN_NAME) $stage"
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [total_negative_slack -min]]"
close $summary

set block [ord::get_db_block]
set cells 0
set cell_area 0
set macro_area 0
set other_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master getType] == "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isFiller] || [string match CORE_WELLTAP [$master getType]] || [string match TAPCELL* [$master getName]]
            || [string match DECAP* [$master getName]]} {
    set other_area [expr {$other_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set summary [open $report a]
puts $summary [format "cells %d\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\nutilization_pct %.1f" \
  $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary

# DETAILS
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -format end -group_path_count 20 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -format end -group_path_count 20 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

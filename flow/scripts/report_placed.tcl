source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# SETUP AT THE SLOW CORNER
# Clocks are still ideal, so the figures hold the SDC's uncertainty and
# derates but no skew.
set report $::env(REPORTS_DIR)/3_placed_timing.rpt
set summary [open $report w]
puts $summary "design $::env(DESIGN_NAME)"
puts $summary "wns_ps [format %.1f [worst_slack -max]]"
puts $summary "tns_ps [format %.1f [total_negative_slack -max]]"
close $summary

# SIZES
# Utilization counts cells, taps and macros over the core. SLVT is counted
# among the logic cells, taps left out.
set block [ord::get_db_block]
set cells 0
set slvt_cells 0
set cell_area 0
set tap_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set type [$master getType]
  if {$type == "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE_WELLTAP $type] || [string match ENDCAP* $type] || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set summary [open $report a]
puts $summary [format "cells %d\nslvt_pct %.1f\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_area_um2 %.1f\nutilization_pct %.1f" \
  $cells [expr {100.0 * $slvt_cells / max($cells, 1)}] $cell_area $macro_area $core_area \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $summary

# WORST PATHS
report_checks -path_delay max -format end -group_path_count 40 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 >> $report


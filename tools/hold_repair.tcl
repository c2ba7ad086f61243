# HOLD REPAIR BEFORE ROUTING
# By default the router's hold repair also pads endpoints that already meet
# the margin, so hold is repaired on its own with -hold_missed_only.
if {[info commands ::repair_timing_helper_of_flow] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_of_flow
  proc ::repair_timing_helper {args} {
    ::repair_timing_helper_of_flow {*}$args -setup
    set delay_cells [expr {$::env(HOLD_DELAY_CELLS) eq "" ? {} : [get_lib_cells $::env(HOLD_DELAY_CELLS)]}]
    if {[llength $delay_cells]} {
      unset_dont_use $delay_cells
    }
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only -max_buffer_percent 100 -verbose
    if {[llength $delay_cells]} {
      set_dont_use $delay_cells
    }
  }
}

# HOLD REPAIR BEFORE ROUTING
# The router's hold repair also pads, by default, endpoints that already meet
# the hold margin, to keep slack in hand. The margins of the flow are derived
# to stand alone, so the repair of the global route pads only the endpoints
# that miss them (-hold_missed_only). The flow's own helper is kept and
# called with that option added.
if {[info commands ::repair_timing_helper_of_flow] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_of_flow
  proc ::repair_timing_helper {args} {
    ::repair_timing_helper_of_flow {*}$args -hold_missed_only
  }
}

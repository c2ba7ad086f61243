# CLOCK TRUNK ESTIMATE
# laypnr prices clock nets that reach no register or macro clock pin by the
# signal wire values, not by set_wire_rc -clock (EST-0326), so the signal
# values come from the trunk's layers while the clock is balanced.
proc ::clock_estimate_trunk {} {
  set_wire_rc -signal -layers $::env(CLOCK_TRUNK_LAYERS)
}
proc ::clock_estimate_restore {} {
  source $::env(SET_RC_TCL)
}

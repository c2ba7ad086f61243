# CLOCK TRUNK ESTIMATE
# laypnr prices the clock nets that reach no register or macro clock pin
# (the top's trunk and the upper levels of the tree builder's trees) by the
# signal wire values, not by set_wire_rc -clock (its message EST-0326). The
# top routes those nets on CLOCK_TRUNK_LAYERS (MIN_CLK_ROUTING_LAYER), so
# while its clock is balanced on the placement's estimate the signal values
# are taken from those layers, and the platform's are restored after.
proc ::clock_estimate_trunk {} {
  set_wire_rc -signal -layers $::env(CLOCK_TRUNK_LAYERS)
}
proc ::clock_estimate_restore {} {
  source $::env(SET_RC_TCL)
}

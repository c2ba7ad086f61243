source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_abstract.sdc
estimate_parasitics -placement

# TIMING VIEW
# One corner is loaded in this session, so the view carries that corner's
# clock-to-output. The SDC has no driving cells, which would otherwise be
# counted into every arc from the clock port.
set corner $::env(CORNERS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib

# LAYOUT VIEW
# Every layer that the block uses is closed over the whole block, and the
# supply straps on M5 stay as pins.
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_abstract.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# TIMING VIEW
# One corner is loaded in this session, so the view carries that corner's
# clock-to-output. The SDC has no driving cells, which would otherwise be
# counted into every arc from the clock port. The clock tree's delay stays
# in the view, where the top's tree finds it.
set corner $::env(CORNERS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib

# LAYOUT VIEW
# Every layer that the block uses is closed over the whole block, and the
# supply straps on M5 stay as pins.
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}

# CLOCK ARRIVAL
# The mean late and early arrival of the clock at the block's registers, behind
# its clock pin at this corner, which the top's clock balance reads.
set arrivals [open $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.clock w]
puts $arrivals "# clock\tregisters\tlate_ps\tearly_ps"
foreach clock [all_clocks] {
  set late 0.0
  set early 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    incr count
  }
  if {$count} {
    puts $arrivals [format "%s\t%d\t%.2f\t%.2f" [get_full_name $clock] $count [expr {$late / $count}] [expr {$early / $count}]]
  }
}
close $arrivals

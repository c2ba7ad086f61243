# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 straps feed the top's own cells in the bands and the column.
# M6 and M7 straps cross the die and stop at the monitor's obstructions, and
# the M8 and M9 mesh passes over the monitor. Each lane draws about 60 mW on
# 0.013 mm2, and a mesh of 1.6 um straps at 20 um dropped 9.7% there, so M6
# to M8 are as wide as their rules allow and dense, and the M9 straps nearly
# cover the die. The feed points stand on the M9 straps at 40 um or less.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing 1.0 -pitch 10.0 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the cut spacing between M6 and M7 and between
# M8 and M9, so their cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MONITOR KEEP-OUT
# A strap that stops at an obstruction still ends in its last via, whose
# enclosure can reach 0.13 um into the keep-out. The grid is drawn around
# obstructions 1 um wider, which top_grid_done.tcl removes once it is built.
set block [ord::get_db_block]
set margin [expr {1 * [$block getDbUnitsPerMicron]}]
set ::grid_margins {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {[lsearch -exact {M5 M6 M7} [$layer getName]] < 0} {
    continue
  }
  lappend ::grid_margins [odb::dbObstruction_create $block $layer \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# PARTITIONS
# Each partition's M5 straps are its supply pins, reached from the M6 straps.
# The top's own M5 straps stop 1 um short of a partition, since strap ends
# at its edge crowded the wires into its M5 pins there.
define_pdn_grid -name partitions -macro -cells {cre_lane cre_slot_ctrl} -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M5 M6}

source [file join [file dirname [info script]] floorplan_util.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [die_box] die_llx die_lly die_urx die_ury
lassign [core_box] core_llx core_lly core_urx core_ury
set die_width [expr {$die_urx - $die_llx}]
set die_height [expr {$die_ury - $die_lly}]

# MONITOR KEEP-OUT
# The process and thermal monitor (30 um and a 5 um halo) is centred a third
# of the width from the west and a quarter of the height up. It is free of
# cells and of M1 to M7, and the rows under it are taken out so that no rail
# is drawn there. The M8 and M9 mesh passes over it.
set keepout_size $::env(MONITOR_KEEPOUT)
set keepout_llx [expr {$die_llx + $die_width / 3.0 - $keepout_size / 2.0}]
set keepout_lly [expr {$die_lly + $die_height / 4.0 - $keepout_size / 2.0}]
set keepout_urx [expr {$keepout_llx + $keepout_size}]
set keepout_ury [expr {$keepout_lly + $keepout_size}]
odb::dbBlockage_create $block [dbu $keepout_llx] [dbu $keepout_lly] [dbu $keepout_urx] [dbu $keepout_ury]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [dbu $keepout_llx] [dbu $keepout_lly] [dbu $keepout_urx] [dbu $keepout_ury]
}
puts [format "Monitor keep-out (%.3f, %.3f) to (%.3f, %.3f)" $keepout_llx $keepout_lly $keepout_urx $keepout_ury]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [dbu $keepout_lly] || [$box yMin] >= [dbu $keepout_ury]} {
    continue
  }
  if {[$box xMax] <= [dbu $keepout_llx] || [$box xMin] >= [dbu $keepout_urx]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] origin_x origin_y
  set west_sites [expr {([dbu $keepout_llx] - $origin_x) / $site_width}]
  set east_start [expr {$origin_x + int(ceil(([dbu $keepout_urx] - $origin_x) / double($site_width))) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_start) / $site_width}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $site_width
  }
}

# PARTITIONS
# The four lanes stand in a row in R0 between the south and north bands, so
# their pin patterns repeat at the lane pitch. Lane 0 stands WEST_CHANNEL
# from the core edge, west of a column COLUMN_WIDTH wide that holds the
# monitor, and lanes 1 to 3 stand east of the column. The channel between
# the monitor and lane 1 holds no logic, so it may be 12 um at most.
set lanes {}
foreach index {0 1 2 3} {
  set lane [$block findInst u_lane$index]
  if {$lane == "NULL"} {
    utl::error FLW 831 "The top has no instance u_lane$index."
  }
  lappend lanes $lane
}
lassign [master_size [lindex $lanes 0]] lane_width lane_height
set lane_y [expr {$core_lly + $::env(SOUTH_BAND)}]
if {$lane_y + $lane_height > $core_ury - $::env(NORTH_BAND)} {
  utl::error FLW 833 "The lanes do not fit between the south and north bands."
}
place_fixed [lindex $lanes 0] [expr {$core_llx + $::env(WEST_CHANNEL)}] $lane_y R0
set column_west [microns [[[lindex $lanes 0] getBBox] xMax]]
set column_east [expr {$column_west + $::env(COLUMN_WIDTH)}]
set lane_x $column_east
foreach lane [lrange $lanes 1 end] {
  place_fixed $lane $lane_x $lane_y R0
  set lane_x [expr {$lane_x + $lane_width}]
}
set column_east [microns [[[lindex $lanes 1] getBBox] xMin]]
if {$keepout_llx < $column_west || $keepout_urx > $column_east} {
  utl::error FLW 832 [format "The monitor keep-out (%.1f to %.1f) leaves the column between the lanes (%.1f to %.1f)." \
    $keepout_llx $keepout_urx $column_west $column_east]
}
if {$column_east - $keepout_urx > 12.0} {
  utl::error FLW 836 [format "The channel between the monitor and lane 1 is %.1f um wide." [expr {$column_east - $keepout_urx}]]
}
if {[microns [[[lindex $lanes 3] getBBox] xMax]] > $core_urx} {
  utl::error FLW 837 "Lane 3 leaves the core."
}

# The controller fills the column above the monitor, centred across the column
# and between the keep-out and the north band.
set controller [$block findInst u_slot_ctrl]
if {$controller == "NULL"} {
  utl::error FLW 834 "The top has no instance u_slot_ctrl."
}
lassign [master_size $controller] controller_width controller_height
set column_top [expr {$core_ury - $::env(NORTH_BAND)}]
set controller_x [expr {($column_west + $column_east - $controller_width) / 2.0}]
set controller_y [expr {($keepout_ury + $column_top - $controller_height) / 2.0}]
if {$controller_y < $keepout_ury || $controller_x < $column_west || $controller_x + $controller_width > $column_east} {
  utl::error FLW 835 "The controller does not fit in the column above the monitor."
}
place_fixed $controller $controller_x $controller_y R0

# PINS
# Each lane's slice of both streams enters right under that lane's upd_
# pins, and each slice of the result leaves right over its res_ pins, so the
# data buses run straight north. Headers, handshakes, clock and reset use the
# column's stretch of the south edge, the result header and credit the
# column's stretch of the north edge. AHB-Lite and the interrupt are on the
# east edge in the north band, where their buffers can stand; scan is on the
# west edge in the south band.
proc pin_x {inst pin_name} {
  set mterm [[$inst getMaster] findMTerm $pin_name]
  set box [[lindex [$mterm getMPins] 0] getBBox]
  lassign [$inst getLocation] origin_x origin_y
  return [microns [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]]
}

set slice 0
foreach mterm [[[lindex $lanes 0] getMaster] getMTerms] {
  if {[regexp {^upd_a\[} [$mterm getName]]} {
    incr slice
  }
}
set lane_index 0
foreach lane $lanes {
  for {set bit 0} {$bit < $slice} {incr bit} {
    set top_bit [expr {$lane_index * $slice + $bit}]
    place_pin -pin_name "contrib0_data\[$top_bit\]" -layer M5 -location [list [pin_x $lane "upd_a\[$bit\]"] $die_lly] -force_to_die_boundary
    place_pin -pin_name "contrib1_data\[$top_bit\]" -layer M5 -location [list [pin_x $lane "upd_b\[$bit\]"] $die_lly] -force_to_die_boundary
    place_pin -pin_name "result_data\[$top_bit\]" -layer M5 -location [list [pin_x $lane "res_data\[$bit\]"] $die_ury] -force_to_die_boundary
  }
  incr lane_index
}

set south_pins [ports_matching {contrib0_valid contrib0_ready contrib0_group* contrib0_child* contrib0_word* clk rst_n contrib1_valid contrib1_ready contrib1_group* contrib1_child* contrib1_word*}]
place_pin_row $south_pins bottom [expr {$column_west + 1.0}] [expr {$column_east - 1.0}] M5

set north_pins [ports_matching {result_valid result_group* result_word* result_last result_poison result_overflow result_credit}]
place_pin_row $north_pins top [expr {$column_west + 1.0}] [expr {$column_east - 1.0}] M5

set east_pins [ports_matching {hclk hresetn ahb_* irq_error}]
place_pin_row $east_pins right [expr {$core_ury - $::env(NORTH_BAND)}] $core_ury M4

set west_pins [ports_matching {scan_en test_mode scan_in* scan_out*}]
place_pin_row $west_pins left $core_lly [expr {$core_lly + $::env(SOUTH_BAND)}] M4

expect_all_pins_placed

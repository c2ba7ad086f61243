# SPARE CELLS
# Groups of spare gates and scan flops for later metal-only changes, made
# after the first global placement and before the scan stitch, which takes
# the spare flops into the chains. The plan's section Design for ECO gives
# the mix, the grid and the ties.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc spare_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spare_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 901 "Spare cells: no master $name."
  }
  return $master
}

# A list of CELL:COUNT entries as a dict
proc spare_counts {entries} {
  set counts [dict create]
  foreach entry $entries {
    lassign [split $entry :] cell count
    dict incr counts $cell $count
  }
  return $counts
}

set suffix $::env(SPARE_SUFFIX)
set pitch $::env(SPARE_PITCH)
set reach $::env(SPARE_REACH)
set share $::env(SPARE_SHARE)
set kit [spare_counts $::env(SPARE_KIT)]
set reserve [spare_counts [expr {[info exists ::env(SPARE_RESERVE)] ? $::env(SPARE_RESERVE) : ""}]]
set flop_clocks $::env(SPARE_CLOCKS)

# REGISTERS AND AREA
set registers {}
set flop_kinds [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
  if {[regexp {^(SDF[HL]|DFF[HL]|ASYNC_DFF)} $name]} {
    lappend registers $inst
    if {[string match SDFH* $name]} {
      dict incr flop_kinds $name
    }
  }
}
if {![llength $registers]} {
  utl::error FLW 902 "Spare cells: the block has no registers."
}
# The level's own scan flop: its most common rising edge one.
set flop_master ""
set most 0
dict for {name count} $flop_kinds {
  if {$count > $most} {
    set most $count
    set flop_master $name
  }
}

# FREE PLACES
# A place is free on a row and outside every placement blockage. Rows stop
# at the memories' and partitions' halos.
set row_height 0.0
set row_base 1e9
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [spare_um [expr {[$box yMax] - [$box yMin]}]]
  set row_base [expr {min($row_base, [spare_um [$box yMin]])}]
}
set ::spare_row_height $row_height
set ::spare_row_base $row_base
set ::spare_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {int(floor(([spare_um [$box yMin]] - $row_base) / $row_height + 0.5))}]
  dict lappend ::spare_rows $index [list [spare_um [$box xMin]] [spare_um [$box xMax]]]
}
set ::spare_blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_blocked [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
}
# Room for a group: 2 um of row on either side, and its rows clear of the
# blockages. A register needs only a row.
proc spare_free {x y room_x room_y} {
  set index [expr {int(floor(($y - $::spare_row_base) / $::spare_row_height))}]
  if {![dict exists $::spare_rows $index]} {
    return 0
  }
  set on_row 0
  foreach span [dict get $::spare_rows $index] {
    lassign $span x0 x1
    if {$x - $room_x >= $x0 && $x + $room_x <= $x1} {
      set on_row 1
      break
    }
  }
  if {!$on_row} {
    return 0
  }
  foreach box $::spare_blocked {
    lassign $box x0 y0 x1 y1
    if {$x + $room_x > $x0 && $x - $room_x < $x1 && $y + $room_y > $y0 && $y - $room_y < $y1} {
      return 0
    }
  }
  return 1
}

proc spare_distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# The nearest free place to a point, searched on rings of 0.54 um
proc spare_nearest_free {x y {room_x 2.0} {room_y 0.6}} {
  if {[spare_free $x $y $room_x $room_y]} {
    return [list $x $y]
  }
  for {set ring 1} {$ring <= 200} {incr ring} {
    set r [expr {$ring * 0.54}]
    set best ""
    set steps [expr {8 * $ring}]
    for {set k 0} {$k < $steps} {incr k} {
      set angle [expr {6.283185307 * $k / $steps}]
      set px [expr {$x + $r * cos($angle)}]
      set py [expr {$y + $r * sin($angle)}]
      if {[spare_free $px $py $room_x $room_y]} {
        return [list $px $py]
      }
    }
  }
  return ""
}

# GRID
# Tiles of at most SPARE_PITCH on a side over the registers' extent. A group
# stands at the middle of its tile's registers where that reaches them all,
# else at the tile's centre, moved to the nearest free place; a tile whose
# registers the place does not reach splits in four.
# Global placement may leave a register off the rows, over a partition or
# a memory; it counts where legalization will take it, the nearest row.
set points {}
foreach inst $registers {
  set point [spare_nearest_free {*}[spare_center $inst] 0.0 0.0]
  if {$point eq ""} {
    utl::error FLW 911 "Spare cells: register [$inst getName] lies far from every row."
  }
  lappend points $point
}
set xs [lsort -real [lmap point $points {lindex $point 0}]]
set ys [lsort -real [lmap point $points {lindex $point 1}]]
set x0 [lindex $xs 0]
set y0 [lindex $ys 0]
set x1 [lindex $xs end]
set y1 [lindex $ys end]
set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch)))}]
set bands [expr {max(1, int(ceil(($y1 - $y0) / $pitch)))}]
set tile_w [expr {($x1 - $x0) / $columns + 1e-6}]
set tile_h [expr {($y1 - $y0) / $bands + 1e-6}]

set tiles {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $bands} {incr j} {
    lappend tiles [list [expr {$x0 + $i * $tile_w}] [expr {$y0 + $j * $tile_h}] \
      [expr {$x0 + ($i + 1) * $tile_w}] [expr {$y0 + ($j + 1) * $tile_h}]]
  }
}

set places {}
while {[llength $tiles]} {
  set tile [lindex $tiles 0]
  set tiles [lrange $tiles 1 end]
  lassign $tile tx0 ty0 tx1 ty1
  set members {}
  foreach point $points {
    lassign $point px py
    if {$px >= $tx0 && $px < $tx1 + 1e-6 && $py >= $ty0 && $py < $ty1 + 1e-6} {
      lappend members $point
    }
  }
  if {![llength $members]} {
    continue
  }
  set mean [list [expr {[tcl::mathop::+ 0.0 {*}[lmap p $members {lindex $p 0}]] / [llength $members]}] \
    [expr {[tcl::mathop::+ 0.0 {*}[lmap p $members {lindex $p 1}]] / [llength $members]}]]
  set candidates [list $mean [list [expr {($tx0 + $tx1) / 2}] [expr {($ty0 + $ty1) / 2}]]]
  set chosen ""
  foreach candidate $candidates {
    set place [spare_nearest_free {*}$candidate]
    if {$place eq ""} {
      continue
    }
    set far 0.0
    foreach point $members {
      set far [expr {max($far, [spare_distance $point $place])}]
    }
    if {$far <= $reach} {
      set chosen $place
      break
    }
  }
  if {$chosen ne ""} {
    lappend places $chosen
  } elseif {$tx1 - $tx0 > 2.0} {
    set mx [expr {($tx0 + $tx1) / 2}]
    set my [expr {($ty0 + $ty1) / 2}]
    lappend tiles [list $tx0 $ty0 $mx $my] [list $mx $ty0 $tx1 $my] [list $tx0 $my $mx $ty1] [list $mx $my $tx1 $ty1]
  } else {
    utl::error FLW 903 "Spare cells: no free place reaches the registers near ($tx0, $ty0)."
  }
}

# Every register is checked against the places once more.
set worst 0.0
foreach point $points {
  set near 1e9
  foreach place $places {
    set near [expr {min($near, [spare_distance $point $place])}]
  }
  set worst [expr {max($worst, $near)}]
}
if {$worst > $reach} {
  utl::error FLW 904 [format "Spare cells: a register lies %.1f um from the nearest group." $worst]
}

# MIX
# Each group takes whole kits, as many as bring the spares to SPARE_SHARE
# percent of the placed cells' area; the reserve is dealt out among the
# groups in turn.
proc spare_area {counts suffix flop_master} {
  set area 0.0
  dict for {cell count} $counts {
    set name [expr {$cell eq "flop" ? $flop_master : "${cell}_$suffix"}]
    set master [spare_master $name]
    set area [expr {$area + $count * [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
  }
  return $area
}
set kit_area [spare_area $kit $suffix $flop_master]
set reserve_area [expr {[dict size $reserve] ? [spare_area $reserve $suffix $flop_master] : 0.0}]
set groups [llength $places]
set kits [expr {max(1, int(round(($share / 100.0 * $cell_area - $reserve_area) / ($kit_area * $groups))))}]

# The groups' order: west to east in bands, as the tiles were cut
set places [lsort -real -index 0 [lsort -real -index 1 $places]]
set contents {}
foreach place $places {
  set counts [dict create]
  dict for {cell count} $kit {
    dict set counts $cell [expr {$count * $kits}]
  }
  lappend contents $counts
}
set turn 0
dict for {cell count} $reserve {
  for {set k 0} {$k < $count} {incr k} {
    set counts [lindex $contents $turn]
    dict incr counts $cell
    lset contents $turn $counts
    set turn [expr {($turn + 1) % $groups}]
  }
}

# CLOCKS
# Spare flops take the ungated clock of their level. Where a level has more
# than one (SPARE_CLOCKS), a group takes the clock of most of the registers
# within reach of it; the first clock otherwise.
proc spare_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach name {CLK A} {
      set pin [$driver findITerm $name]
      if {$pin ne "NULL"} {
        set next [$pin getNet]
        break
      }
    }
    set net $next
  }
  return ""
}
set clock_nets [dict create]
foreach clock $flop_clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 905 "Spare cells: no clock port $clock."
  }
  dict set clock_nets $clock [$port getNet]
}
set register_clocks {}
if {[llength $flop_clocks] > 1} {
  foreach inst $registers {
    lappend register_clocks [list [spare_center $inst] [spare_clock_port $inst]]
  }
}
# A clock that wins no group takes the one where it has most votes.
set group_clocks {}
set group_votes {}
foreach place $places {
  set votes [dict create]
  foreach clock $flop_clocks {
    dict set votes $clock 0
  }
  foreach entry $register_clocks {
    lassign $entry point clock
    if {[dict exists $votes $clock] && [spare_distance $point $place] <= $reach} {
      dict incr votes $clock
    }
  }
  set best [lindex $flop_clocks 0]
  foreach clock $flop_clocks {
    if {[dict get $votes $clock] > [dict get $votes $best]} {
      set best $clock
    }
  }
  lappend group_clocks $best
  lappend group_votes $votes
}
foreach clock $flop_clocks {
  if {[lsearch -exact $group_clocks $clock] >= 0} {
    continue
  }
  set best 0
  for {set g 0} {$g < [llength $places]} {incr g} {
    if {[dict get [lindex $group_votes $g] $clock] > [dict get [lindex $group_votes $best] $clock]} {
      set best $g
    }
  }
  lset group_clocks $best $clock
}

# scan_en's net, as every scan flop takes it before the stitch
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [spare_master TIELOx1_$suffix]

# CELLS
# A group's cells fill rows from its place, 3 um of row at a time, and ties
# of its own hold every input low.
set placed_cells 0
set placed_flops 0
set spare_area_total 0.0
set report [open $::env(RESULTS_DIR)/spare_groups.txt w]
set flop_clock_count [dict create]
for {set g 0} {$g < $groups} {incr g} {
  lassign [lindex $places $g] gx gy
  set counts [lindex $contents $g]
  set prefix [format "spare%02d" $g]
  set clock [lindex $group_clocks $g]
  set row_x $gx
  set row_y $gy
  set cells {}
  dict for {cell count} $counts {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells $cell
    }
  }
  # A tie holds at most SPARE_TIE_PINS inputs; a new one starts beside the
  # cells it serves.
  set ties {}
  set tie_net ""
  set tie_pins 0
  set index [dict create]
  set placed_here {}
  foreach cell $cells {
    set master [spare_master [expr {$cell eq "flop" ? $flop_master : "${cell}_$suffix"}]]
    set pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr pins
      }
    }
    if {$cell eq "flop"} {
      set pins 1
    }
    if {$tie_net eq "" || $tie_pins + $pins > $::env(SPARE_TIE_PINS)} {
      set t [llength $ties]
      set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$t]
      set tie_net [odb::dbNet_create $block ${prefix}_low$t]
      [$tie findITerm L] connect $tie_net
      lappend ties [list $tie $tie_net]
      lappend placed_here $tie
      set tie_pins 0
    }
    incr tie_pins $pins
    set kind [string tolower [regsub {x[0-9p]+$} $cell ""]]
    set n [expr {[dict exists $index $kind] ? [dict get $index $kind] : 0}]
    dict set index $kind [expr {$n + 1}]
    if {$cell eq "flop"} {
      set inst [odb::dbInst_create $block $master ${prefix}_flop$n]
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect [dict get $clock_nets $clock]
      dict incr flop_clock_count $clock
      incr placed_flops
    } else {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$n]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      incr placed_cells
    }
    lappend placed_here $inst
  }
  # Gates, ties and tie nets are kept out of repair; flops stay free for the
  # tree builder.
  foreach entry $ties {
    [lindex $entry 0] setDoNotTouch 1
    [lindex $entry 1] setDoNotTouch 1
  }
  foreach inst $placed_here {
    if {![string match *_flop* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  # Rows upwards from the place, alternating its sides
  set offset 0.0
  set band 0
  foreach inst $placed_here {
    set master [$inst getMaster]
    set width [spare_um [$master getWidth]]
    if {$offset + $width > 3.0} {
      set offset 0.0
      incr band
    }
    set x [expr {$gx - 1.5 + $offset}]
    set y [expr {$gy + (($band % 2) ? -1 : 1) * (($band + 1) / 2) * 0.27}]
    $inst setLocation [spare_dbu $x] [spare_dbu $y]
    $inst setPlacementStatus FIRM
    set offset [expr {$offset + $width}]
    set spare_area_total [expr {$spare_area_total + $width * [spare_um [$master getHeight]]}]
  }
  puts $report [format "%s %.2f %.2f %s %s" $prefix $gx $gy $clock [join [lmap {k v} $counts {format %s:%d $k $v}] " "]]
}
close $report
global_connect
utl::info FLW 906 [format "Spare cells: %d groups on a %d by %d grid of %.1f by %.1f um tiles, %d kits a group, %d gates and %d flops (%s), %.1f um2, %.2f%% of %.1f um2 of placed cells; farthest register %.1f um from a group." \
  $groups $columns $bands $tile_w $tile_h $kits $placed_cells $placed_flops \
  [join [lmap {k v} $flop_clock_count {format "%s %d" $k $v}] ", "] $spare_area_total \
  [expr {100.0 * $spare_area_total / $cell_area}] $cell_area $worst]

# VERSION TIES
# Each bit of the version byte has its driving tie and one of the other
# polarity; the spare one stands beside the driving one on its row.
if {[info exists ::env(VERSION_TIES)]} {
  set pairs [dict create]
  foreach inst [$block getInsts] {
    if {[string match $::env(VERSION_TIES) [$inst getName]] && [regexp {_bit(\d+)_(hi|lo)$} [$inst getName] -> bit side]} {
      dict set pairs $bit $side $inst
    }
  }
  if {[dict size $pairs] != 8} {
    utl::error FLW 907 "Spare cells: [dict size $pairs] version bits match $::env(VERSION_TIES), not 8."
  }
  dict for {bit pair} $pairs {
    if {[dict size $pair] != 2} {
      utl::error FLW 908 "Spare cells: version bit $bit lacks a tie of each polarity."
    }
    set driving ""
    set other ""
    foreach inst [dict values $pair] {
      set loads 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
        }
      }
      if {$loads > 0} {
        set driving $inst
      } else {
        set other $inst
      }
    }
    if {$driving eq "" || $other eq ""} {
      utl::error FLW 909 "Spare cells: version bit $bit has no single driving tie."
    }
    set box [$driving getBBox]
    $other setLocation [$box xMax] [$box yMin]
    $driving setPlacementStatus FIRM
    $other setPlacementStatus FIRM
  }
  utl::info FLW 910 "Spare cells: the spare tie of each of the 8 version bits stands beside its driving tie."
}

# UNITS AND BOXES
proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
}

# Instances of one master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc expect_count {instances count what} {
  if {[llength $instances] != $count} {
    utl::error FLW 801 "Floorplan expects $count $what, the netlist has [llength $instances]."
  }
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Lower-left corner in microns, moved onto a grid that keeps the pins on the
# M4 and M5 tracks and the edges on the sites, and kept inside the core
proc place_fixed {inst x y orient} {
  lassign [core_box] core_llx core_lly core_urx core_ury
  lassign [master_size $inst] width height
  set x_grid 0.432
  set y_grid 0.048
  set x [expr {round($x / $x_grid) * $x_grid}]
  set y [expr {round($y / $y_grid) * $y_grid}]
  if {$x < $core_llx - 1e-6} {
    set x [expr {$x + $x_grid}]
  }
  if {$x + $width > $core_urx + 1e-6} {
    set x [expr {$x - $x_grid}]
  }
  if {$y < $core_lly - 1e-6} {
    set y [expr {$y + $y_grid}]
  }
  if {$y + $height > $core_ury + 1e-6} {
    set y [expr {$y - $y_grid}]
  }
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus LOCKED
  puts [format "Macro %-40s %-18s at (%8.3f, %8.3f) %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# Nets shared by the signal pins of two instances, which pairs a memory with its neighbour
proc shared_nets {first second} {
  set nets {}
  foreach iterm [$first getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
      dict set nets [$net getName] 1
    }
  }
  set count 0
  foreach iterm [$second getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [dict exists $nets [$net getName]]} {
      incr count
    }
  }
  return $count
}

# Ports whose names match any of the patterns, in the order of the patterns
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net != "NULL" && ([$net getSigType] == "POWER" || [$net getSigType] == "GROUND")} {
      continue
    }
    lappend names [$bterm getName]
  }
  set result {}
  foreach pattern $patterns {
    set matched {}
    foreach name $names {
      if {[string match $pattern $name] && [lsearch -exact $result $name] < 0} {
        lappend matched $name
      }
    }
    lappend result {*}[lsort -dictionary $matched]
  }
  return $result
}

# Bits of two buses taken in turn, so both operands of one bit lie side by side
proc interleave {first second} {
  set result {}
  foreach a $first b $second {
    if {$a != ""} {
      lappend result $a
    }
    if {$b != ""} {
      lappend result $b
    }
  }
  return $result
}

# Track of a layer nearest to a coordinate, in microns
proc on_track {layer_name value} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] == "VERTICAL"} {
    set origin [microns [lindex [$grid getGridPatternX 0] 0]]
  } else {
    set origin [microns [lindex [$grid getGridPatternY 0] 0]]
  }
  set pitch [microns [$layer getPitch]]
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Pins spread evenly over a stretch of one edge, in the order given
proc place_pin_row {names edge begin end layer} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  lassign [die_box] die_llx die_lly die_urx die_ury
  set step [expr {($end - $begin) / double($count)}]
  set layer_pitch [microns [[[[ord::get_db] getTech] findLayer $layer] getPitch]]
  if {$step < 2 * $layer_pitch} {
    utl::error FLW 802 "[llength $names] pins do not fit on $edge from $begin to $end um."
  }
  set index 0
  foreach name $names {
    set along [on_track $layer [expr {$begin + ($index + 0.5) * $step}]]
    switch $edge {
      bottom { set location [list $along $die_lly] }
      top { set location [list $along $die_ury] }
      left { set location [list $die_llx $along] }
      right { set location [list $die_urx $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Every signal port must have been given a place
proc expect_all_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net != "NULL" && ([$net getSigType] == "POWER" || [$net getSigType] == "GROUND")} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    utl::error FLW 803 "Pins without a side: [lrange $missing 0 9]"
  }
}

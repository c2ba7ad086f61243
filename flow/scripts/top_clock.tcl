# TOP CLOCK DISTRIBUTION
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::clock_units $units
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

proc ::clock_um {value} {
  expr {$value / double($::clock_units)}
}
proc ::clock_center {box} {
  list [::clock_um [expr {([$box xMin] + [$box xMax]) / 2}]] [::clock_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc ::clock_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc ::clock_mean {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}

# PARTITIONS AND COLUMNS
set lanes {}
set controller ""
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list $inst $iterm [::clock_um [$box xMin]] [::clock_um [$box xMax]] \
    [::clock_um [$box yMin]] [::clock_um [$box yMax]]]
  if {[[$inst getMaster] getName] eq "cre_lane"} {
    lappend lanes $entry
  } else {
    set controller $entry
  }
}
set lanes [lsort -real -index 2 $lanes]
if {[llength $lanes] != 4 || $controller eq ""} {
  utl::error FLW 871 "Top clock: clk reaches [llength $lanes] lanes and [expr {$controller ne ""}] controllers, not 4 and 1."
}
set band_south [lindex [lsort -real -index 4 $lanes] 0 4]
set band_north [lindex [lsort -real -decreasing -index 5 $lanes] 0 5]
# The controller's column: the gap between the lanes on either side of it.
lassign $controller controller_inst controller_iterm controller_x0 controller_x1
set column_west 0.0
set column_east [::clock_um [[$block getCoreArea] xMax]]
foreach lane $lanes {
  if {[lindex $lane 3] <= $controller_x0} {
    set column_west [expr {max($column_west, [lindex $lane 3])}]
  }
  if {[lindex $lane 2] >= $controller_x1} {
    set column_east [expr {min($column_east, [lindex $lane 2])}]
  }
}
# The monitor keep-out, the one placement blockage that is not soft
set keepout ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    set keepout [list [::clock_um [$box xMin]] [::clock_um [$box yMin]] [::clock_um [$box xMax]] [::clock_um [$box yMax]]]
  }
}
if {$keepout eq ""} {
  utl::error FLW 872 "Top clock: no monitor keep-out found."
}

# The column of a point: 0 to 3 for the lanes, "c" for the controller's.
proc ::clock_column {x} {
  set index 0
  foreach lane $::clock_lanes {
    if {$x >= [lindex $lane 2] && $x < [lindex $lane 3]} {
      return $index
    }
    incr index
  }
  if {$x >= $::clock_column_west && $x < $::clock_column_east} {
    return c
  }
  # Outside every column (the edge channels): the nearest lane's
  set best 0
  set best_gap 1e9
  set index 0
  foreach lane $::clock_lanes {
    set gap [expr {min(abs($x - [lindex $lane 2]), abs($x - [lindex $lane 3]))}]
    if {$gap < $best_gap} {
      set best $index
      set best_gap $gap
    }
    incr index
  }
  return $best
}
proc ::clock_band {y} {
  if {$y < $::clock_band_south} {
    return south
  } elseif {$y > $::clock_band_north} {
    return north
  }
  return middle
}
set ::clock_lanes $lanes
set ::clock_column_west $column_west
set ::clock_column_east $column_east
set ::clock_band_south $band_south
set ::clock_band_north $band_north

# SINKS
# groups: {column band kind} -> {pins points}
set groups {}
set gates 0
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL"} {
    # A clock gate goes to the middle of its registers.
    set points {}
    foreach load [[$gated getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend points [::clock_center [$load getBBox]]
      }
    }
    lassign [::clock_mean $points] x y
    $inst setLocation [expr {int($x * $units) - [$master getWidth] / 2}] [expr {int($y * $units)}]
    $inst setPlacementStatus PLACED
    incr gates
    set key [list [::clock_column $x] [::clock_band $y] gates]
    dict lappend groups $key [list [::clock_pin $iterm] $x $y]
  } else {
    lassign [::clock_center [$iterm getBBox]] x y
    set key [list [::clock_column $x] [::clock_band $y] registers]
    dict lappend groups $key [list [::clock_pin $iterm] $x $y]
  }
}
utl::info FLW 873 "clk: $gates clock gates moved to their registers, [dict size $groups] groups of gates and registers."

# HEADS
# A head stands at the middle of its loads, moved out of the keep-out.
proc ::clock_clear {x y} {
  lassign $::clock_keepout x0 y0 x1 y1
  if {$x > $x0 - 2 && $x < $x1 + 2 && $y > $y0 - 2 && $y < $y1 + 2} {
    set x [expr {$x - $x0 < $x1 - $x ? $x0 - 3 : $x1 + 3}]
  }
  list $x $y
}
proc ::clock_inputs {entries} {
  lmap entry $entries { get_pins [lindex $entry 0]/A }
}
proc ::clock_buffer {cell name pins x y} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] -buffer_name $name -net_name $name]
  list [get_full_name $inst] $x $y
}
set ::clock_keepout $keepout
set heads {}
dict for {key loads} $groups {
  lassign $key column band kind
  set pins [lmap load $loads { lindex $load 0 }]
  lassign [::clock_clear {*}[::clock_mean [lmap load $loads { lrange $load 1 2 }]]] x y
  set cell [expr {$kind eq "gates" ? $::env(CLOCK_HEAD_CELL) : $::env(CLOCK_LEAF_CELL)}]
  dict lappend heads $column [::clock_buffer $cell clock_head_${column}_${band}_$kind $pins $x $y]
}

# COLUMN TAPS
# Each partition's tap stands just below its clock pin and drives the pin and
# one column buffer beside it, which drives the heads of the top's groups in
# that column. The tap's own net is a few microns long, so the partition's
# pin is reached by the fewest cells, and the heads, which wait for the
# partition's tree anyway, take the longer wires.
set taps {}
foreach partition [concat $lanes [list $controller]] {
  lassign $partition inst iterm
  lassign [::clock_center [$iterm getBBox]] x y
  set column [expr {[[$inst getMaster] getName] eq "cre_lane" ? [::clock_column $x] : "c"}]
  set y [expr {$y - 2.0}]
  set buffer [::clock_buffer $::env(CLOCK_COLUMN_CELL) clock_column_$column [::clock_inputs [dict get $heads $column]] \
    $x [expr {$y - 1.0}]]
  dict set taps $column [::clock_buffer $::env(CLOCK_TRUNK_CELL) clock_tap_$column \
    [list [::clock_pin $iterm] [get_pins [lindex $buffer 0]/A]] $x $y]
}

# TRUNK
# Two roots stand at the clk port. The west root drives the column taps
# within CLOCK_ROOT_REACH of the port in x (lane 0's, the controller's and
# lane 1's); the east root drives the farther ones (lanes 2 and 3) through
# one node in the south band.
lassign [::clock_center [$clock_port getBBox]] port_x port_y
set near {}
set far {}
dict for {column tap} $taps {
  if {abs([lindex $tap 1] - $port_x) <= $::env(CLOCK_ROOT_REACH)} {
    lappend near $tap
  } else {
    lappend far $tap
  }
}
::clock_buffer $::env(CLOCK_TRUNK_CELL) clock_root_west [::clock_inputs $near] $port_x [expr {$port_y + 1.5}]
if {[llength $far]} {
  # A repeater halfway between the port and the far taps' middle splits the
  # long wire, whose own delay grows with the square of its length.
  set xs [lmap tap $far { lindex $tap 1 }]
  set x [expr {($port_x + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2.0}]
  set node [::clock_buffer $::env(CLOCK_TRUNK_CELL) clock_node_east [::clock_inputs $far] \
    {*}[::clock_clear $x [expr {$band_south / 2.0}]]]
  ::clock_buffer $::env(CLOCK_ROOT_CELL) clock_root_east [::clock_inputs [list $node]] [expr {$port_x + 1.0}] \
    [expr {$port_y + 1.5}]
}

# NON-DEFAULT RULE AND WIRES
# The rule doubles the spacing and keeps the layers' own width. The router
# writes a wider wire on M2 to M7 at the least width (run clock_t9), since the
# cuts under it would have to be as wide.
create_ndr -name CLOCK_TRUNK -spacing *2
set trunk 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_(root|node|tap|column)} [$inst getName]]} {
    assign_ndr -ndr CLOCK_TRUNK -net [[[$inst findITerm Y] getNet] getName]
    incr trunk
  }
}
utl::info FLW 874 "clk trunk: $trunk nets on the rule CLOCK_TRUNK."

# KEPT
# The heads of register groups keep only their cells, since the tree builder
# builds on their nets.
foreach inst [$block getInsts] {
  if {[regexp {^clock_(root|node|tap|column|head)} [$inst getName]]} {
    [[$inst findITerm Y] getNet] setSigType CLOCK
    set_dont_touch [get_cells [$inst getName]]
    if {![regexp {_registers} [$inst getName]]} {
      set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    }
  }
}

# TREES
# The tree builder builds the trees behind the gates and the register heads,
# and hclk's; it builds nothing above them.
set names [list [[[$block findBTerm hclk] getNet] getName]]
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend names [[$gated getNet] getName]
  } elseif {[regexp {^clock_head_.*_registers} [$inst getName]]} {
    lappend names [[[$inst findITerm Y] getNet] getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $names]]
utl::info FLW 875 "The tree builder builds [llength $names] trees."

# STRUCTURE
foreach inst [$block getInsts] {
  if {[regexp {^clock_(root|node|tap|column|head)} [$inst getName]]} {
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    lassign [::clock_center [$inst getBBox]] x y
    utl::info FLW 876 [format "clk %s at (%.1f, %.1f) um drives %d pins." [$inst getName] $x $y $loads]
  }
}

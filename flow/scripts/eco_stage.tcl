source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_base.odb 6_eco_base.sdc
source $::env(LAYOUT_SCRIPTS_DIR)/eco_dump.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# FILL
# The base's fill is kept by name where no new cell lands on it.
set base_fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    lappend base_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $base_fill] fill cells taken out"

# PATCH
# The patched netlist's cones of the changed registers, as eco_patch.py
# finds them against the routed block's connectivity.
eco_dump $results/eco_base.tsv
exec $::env(ECO_PYTHON) $::env(LAYOUT_SCRIPTS_DIR)/eco_patch.py --base $results/eco_base.tsv \
  --new $::env(ECO_NETLIST) --liberty {*}$::env(ECO_LIBERTY) --registers {*}$::env(ECO_REGISTERS) \
  --inserted {*}$::env(ECO_INSERTED_PORTS) --rectify --prefix eco13 --tcl $results/eco_patch.tcl \
  --report $results/eco_patch.tsv >@ stdout
set base_status {}
foreach inst [$block getInsts] {
  dict set base_status [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental
source $results/eco_patch.tcl
global_connect

# CHECK
# The patched connectivity against the new netlist, on patterns of another
# seed than the patch's
eco_dump $results/eco_patched.tsv
exec $::env(ECO_PYTHON) $::env(LAYOUT_SCRIPTS_DIR)/eco_patch.py --verify --seed 7 --base $results/eco_patched.tsv \
  --new $::env(ECO_NETLIST) --liberty {*}$::env(ECO_LIBERTY) --inserted {*}$::env(ECO_INSERTED_PORTS) >@ stdout

# PLACEMENT
# Each new cell starts at the mean place of the cells that it connects to,
# over nets of few pins, and is then legalized with every other cell locked.
set touched {}
set report [open $results/eco_patch.tsv r]
foreach line [split [read $report] "\n"] {
  if {[lindex $line 0] eq "touched"} {
    lappend touched [lindex $line 1]
  }
}
close $report
foreach round {1 2 3} {
  foreach inst $eco_new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ($round == 1 && $other_inst in $eco_new_insts)} {
          continue
        }
        if {[$other_inst getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $eco_new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco: [$inst getName] connects to no placed cell"
  }
}
foreach inst [$block getInsts] {
  if {$inst ni $eco_new_insts && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {$inst ni $eco_new_insts && [dict exists $base_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $base_status [$inst getName]]
  }
}
check_placement -verbose

# ROUTING
# Only the nets whose pins changed lose their wires.
set rerouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is missing"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
foreach inst $eco_new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: $rerouted nets unrouted, [llength $eco_new_insts] cells added"
global_route -end_incremental
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# The kit has no antenna rules, so the repair is only a guard. Its diodes are
# legalized with the base cells locked again.
if {[check_antennas]} {
  repair_antennas
  foreach inst [$block getInsts] {
    if {$inst ni $eco_new_insts && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $base_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $base_status [$inst getName]]
    }
  }
  detailed_route {*}$route_args
  if {[check_antennas]} {
    error "eco: antenna violations remain"
  }
}

# FILL
set new_boxes {}
foreach inst $eco_new_insts {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[string match "ANTENNA*" [[$inst getMaster] getName]] && [dict exists $base_status [$inst getName]] == 0} {
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set kept 0
foreach fill $base_fill {
  lassign $fill name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set overlap 0
  foreach box $new_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
      set overlap 1
      break
    }
  }
  if {!$overlap} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
  }
}
puts "eco: $kept of [llength $base_fill] fill cells kept"
filler_placement -prefix ECO13_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $results/6_1_fill.odb

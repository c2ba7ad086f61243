# SCAN CHAIN STITCH
set block [ord::get_db_block]

# FIRST PLACEMENT
# The pins are fixed by the floorplan, so the flow skips its placement without
# pins. A plain global placement gives the locations the chains are cut by.
set placed 0
set movable 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "CORE"} {
    continue
  }
  incr movable
  if {[$inst isPlaced]} {
    incr placed
  }
}
if {$placed < $movable / 2} {
  global_placement -density [place_density_with_lb_addon]
}

# SPARE CELLS
source $::env(LAYOUT_SCRIPTS_DIR)/spare_cells.tcl

# CLOCK DOMAINS
# A pin is traced back through buffers, inverters and clock gates to its port.
proc source_port {net through_gates} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    if {$through_gates && [string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# A clock for each scan_in bit, or '-' where a partition's chain runs alone
set chain_clocks $::env(SCAN_CHAINS)
set flops_by_clock [dict create]
foreach clock [lsort -unique $chain_clocks] {
  if {$clock != "-"} {
    dict set flops_by_clock $clock {}
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  set clock [source_port [[$inst findITerm CLK] getNet] 1]
  if {![dict exists $flops_by_clock $clock]} {
    utl::error FLW 821 "Scan flop [$inst getName] is clocked from '$clock', which has no chain."
  }
  dict lappend flops_by_clock $clock $inst
}

# CLOCK GATE TEST ENABLE
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set source [source_port [[$inst findITerm SE] getNet] 0]
    if {$source != "scan_en"} {
      utl::error FLW 822 "Clock gate [$inst getName] takes its test enable from '$source', not scan_en."
    }
  }
}

# PARTITION CHAINS
# A partition's chain N ends at its scan_out[N] pin. Its clock and length come
# from the partition's own record (SCAN_PARTITION_RECORDS, master=file), and a
# chain that follows it takes flops of that clock only.
set partition_records [dict create]
if {[info exists ::env(SCAN_PARTITION_RECORDS)]} {
  foreach entry $::env(SCAN_PARTITION_RECORDS) {
    lassign [split $entry =] master path
    if {![file readable $path]} {
      utl::error FLW 826 "The scan record $path of $master cannot be read."
    }
    set file [open $path]
    while {[gets $file line] >= 0} {
      if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock count]} {
        dict set partition_records $master $index [list $clock $count]
      }
    }
    close $file
  }
}

set following [dict create]
set index 0
foreach clock $chain_clocks {
  set port [$block findBTerm "scan_out\[$index\]"]
  set output ""
  if {$port != "NULL" && [$port getNet] != "NULL"} {
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] == "BLOCK"} {
        set output $iterm
      }
    }
  }
  if {$output == ""} {
    if {$clock == "-"} {
      utl::error FLW 827 "Chain $index has no flops of its own and follows no partition."
    }
    incr index
    continue
  }
  set master [[[$output getInst] getMaster] getName]
  set pin [[$output getMTerm] getName]
  if {![regexp {^scan_out\[(\d+)\]$} $pin -> inner] || ![dict exists $partition_records $master $inner]} {
    utl::error FLW 828 "Chain $index follows [[$output getInst] getName]/$pin, which no record of $master names."
  }
  lassign [dict get $partition_records $master $inner] inner_clock inner_count
  if {$clock != "-" && $clock != $inner_clock} {
    utl::error FLW 829 "Chain $index takes $clock flops after a $inner_clock chain of [[$output getInst] getName]."
  }
  dict set following $index [list $output $inner_clock $inner_count $inner]
  incr index
}

# GROUPS
# Chains that follow partitions share their clock's flops by placement: the
# flops are taken west to east, one group for each partition in the
# partitions' x order, in proportion to the chains that follow it.
set groups {}
dict for {clock flops} $flops_by_clock {
  set indexes [lsearch -all -exact $chain_clocks $clock]
  set plain {}
  set by_partition [dict create]
  foreach index $indexes {
    if {[dict exists $following $index]} {
      dict lappend by_partition [[[lindex [dict get $following $index] 0] getInst] getName] $index
    } else {
      lappend plain $index
    }
  }
  if {[llength $plain] && [dict size $by_partition]} {
    utl::error FLW 830 "Clock $clock has chains after partitions and chains of its own."
  }
  if {[llength $plain]} {
    lappend groups [list $clock $plain $flops]
    continue
  }

  set partitions {}
  dict for {name members} $by_partition {
    lappend partitions [list [lindex [center [$block findInst $name]] 0] $members]
  }
  set by_x {}
  foreach flop $flops {
    lappend by_x [list [lindex [center $flop] 0] $flop]
  }
  set by_x [lsort -index 0 -integer $by_x]
  set total [llength $by_x]
  set start 0
  set taken 0
  foreach partition [lsort -index 0 -integer $partitions] {
    set members [lindex $partition 1]
    incr taken [llength $members]
    set stop [expr {($total * $taken) / [llength $indexes]}]
    set group {}
    foreach entry [lrange $by_x $start [expr {$stop - 1}]] {
      lappend group [lindex $entry 1]
    }
    set start $stop
    lappend groups [list $clock $members $group]
  }
}

# ORDER
# Bands across the die, taken west to east and east to west in turn. A falling
# edge flop must shift before the rising edge flops of its chain, so those lead.
# A chain after a partition runs from the partition's pin towards its
# scan_out port. The flops behind the reset synchronizers (SCAN_FIRST_STAGES)
# take an asynchronous assertion, so none of them ends a chain.
set band [expr {5 * [$block getDbUnitsPerMicron]}]
proc serpentine_key {inst band} {
  lassign [center $inst] x y
  set row [expr {$y / $band}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  return [list $row $x]
}

set first_stages {}
if {[info exists ::env(SCAN_FIRST_STAGES)]} {
  set first_stages $::env(SCAN_FIRST_STAGES)
}
proc first_stage {flop patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$flop getName]]} {
      return 1
    }
  }
  return 0
}

set chains {}
foreach group $groups {
  lassign $group clock indexes flops
  set keyed {}
  foreach flop $flops {
    set edge [expr {[string match SDFL* [[$flop getMaster] getName]] ? 0 : 1}]
    lappend keyed [list $edge {*}[serpentine_key $flop $band] $flop]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  set count [llength $indexes]
  set total [llength $ordered]
  if {$total < $count} {
    utl::error FLW 823 "Clock $clock has $total scan flops for $count chains."
  }
  set start 0
  set part 0
  foreach index $indexes {
    incr part
    set stop [expr {($total * $part) / $count}]
    set segment [lrange $ordered $start [expr {$stop - 1}]]
    set start $stop
    set first [center [lindex $segment 0]]
    set last [center [lindex $segment end]]
    set leads_with_negative [string match SDFL* [[[lindex $segment 0] getMaster] getName]]
    if {[dict exists $following $index]} {
      set pin_box [[lindex [dict get $following $index] 0] getBBox]
      set entry [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
      set exit [port_center "scan_out\[$index\]"]
      set reversed [expr {[distance $entry $last] + [distance $first $exit] < [distance $entry $first] + [distance $last $exit]}]
    } else {
      set entry [port_center "scan_in\[$index\]"]
      set reversed [expr {[distance $last $entry] < [distance $first $entry]}]
    }
    if {$reversed && !$leads_with_negative} {
      set segment [lreverse $segment]
    }
    if {[first_stage [lindex $segment end] $first_stages]} {
      if {[llength $segment] < 2 || [first_stage [lindex $segment end-1] $first_stages]} {
        utl::error FLW 831 "Chain $index can only end on the first stage [[lindex $segment end] getName]."
      }
      set segment [concat [lrange $segment 0 end-2] [lindex $segment end] [lindex $segment end-1]]
    }
    # A partition's chain ends on rising edge flops, so a falling edge flop
    # behind it would take two bits in one shift cycle.
    if {[dict exists $following $index]} {
      foreach flop $segment {
        if {[string match SDFL* [[$flop getMaster] getName]]} {
          utl::error FLW 832 "Chain $index puts the falling edge flop [$flop getName] after a partition's chain."
        }
      }
    }
    lappend chains [list $index $clock $segment]
  }
}
dict for {index entry} $following {
  if {[lindex $chain_clocks $index] == "-"} {
    lappend chains [list $index [lindex $entry 1] {}]
  }
}

# CONNECT
# The RTL ties each scan_out, or joins it to a partition's pin; the tie and
# its buffers go once the port is moved to the last flop.
proc output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan_out]
    $pin connect $net
  }
  return $net
}

proc remove_dead_drivers {net} {
  while {$net != "NULL"} {
    set sinks [llength [$net getBTerms]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$sinks > 0} {
      return
    }
    if {$driver == ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] > 1} {
      return
    }
    set next "NULL"
    if {[llength $inputs] == 1} {
      set next [[lindex $inputs 0] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# RECORDS
# scan_chains.txt lists each chain's own flops in shift order, and the partition
# pin that it follows. scan_table.txt gives the whole length of every chain.
set design [$block getName]
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set table [open $::env(RESULTS_DIR)/scan_table.txt w]
puts $table [format "%5s  %-5s  %-32s  %5s" chain clock levels flops]
set lengths {}
foreach chain [lsort -index 0 -integer $chains] {
  lassign $chain index clock segment
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in == "NULL" || $scan_out == "NULL"} {
    utl::error FLW 824 "Chain $index has no scan_in or scan_out port."
  }
  set after ""
  set levels {}
  set length [llength $segment]
  if {[dict exists $following $index]} {
    lassign [dict get $following $index] output inner_clock inner_count inner
    set net [$output getNet]
    set after " after [[$output getInst] getName] [[$output getMTerm] getName]"
    lappend levels "[[$output getInst] getName] $inner_count"
    incr length $inner_count
  } else {
    set net [$scan_in getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
  }
  if {[llength $segment]} {
    # The hop from a partition's last flop to the first flop here crosses
    # from the partition's tree to the top's, so it passes a delay cell
    # (SCAN_PARTITION_DELAY) that stands by the first flop.
    if {[dict exists $following $index] && [info exists ::env(SCAN_PARTITION_DELAY)]} {
      set first [lindex $segment 0]
      set delay_master [[ord::get_db] findMaster $::env(SCAN_PARTITION_DELAY)]
      if {$delay_master == "NULL"} {
        utl::error FLW 838 "Chain $index: no delay cell $::env(SCAN_PARTITION_DELAY)."
      }
      set delay [odb::dbInst_create $block $delay_master "scan_hop_delay_$index"]
      set delayed [odb::dbNet_create $block "scan_hop_delayed_$index"]
      [$delay findITerm A] connect $net
      [$delay findITerm Y] connect $delayed
      set box [$first getBBox]
      $delay setLocation [$box xMin] [$box yMin]
      $delay setPlacementStatus PLACED
      $delay setDoNotTouch 1
      set net $delayed
    }
    foreach flop $segment {
      [$flop findITerm SI] connect $net
      set net [output_net $flop]
    }
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tied != "NULL"} {
      remove_dead_drivers $tied
    }
    # A partition's net keeps the name of the port it reached in the RTL.
    if {[dict exists $following $index]} {
      [$output getNet] rename "[[$output getInst] getName]_scan_out_$inner"
    }
    lappend levels "$design [llength $segment]"
  }

  puts $record "chain $index $clock [llength $segment]$after"
  foreach flop $segment {
    puts $record "  [$flop getName]"
  }
  puts $table [format "%5d  %-5s  %-32s  %5d" $index $clock [join $levels " + "] $length]
  lappend lengths $length
  utl::info FLW 825 [format "Scan chain %d on %s: %d flops%s" $index $clock $length $after]
}
set longest [tcl::mathfunc::max {*}$lengths]
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
puts $table [format "longest %d flops, mean %.1f, %.2f times the mean" $longest $mean [expr {$longest / $mean}]]
close $record
close $table
# The placed order stays beside it, since scan_order.tcl orders the chains
# again after the clock tree and rewrites scan_chains.txt.
file copy -force $::env(RESULTS_DIR)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains_placed.txt
global_connect

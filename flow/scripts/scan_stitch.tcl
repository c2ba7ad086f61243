# SCAN CHAIN STITCH
# SCAN_CHAINS names the clock port of each chain, in the order of the scan_in
# and scan_out bits. The scan flops of one clock are laid out along a
# serpentine over the die and cut into that clock's chains in equal lengths.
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

set chain_clocks $::env(SCAN_CHAINS)
set flops_by_clock [dict create]
foreach clock [lsort -unique $chain_clocks] {
  dict set flops_by_clock $clock {}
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

# ORDER
# Bands across the die, taken west to east and east to west in turn. A falling
# edge flop must shift before the rising edge flops of its chain, so those lead.
set band [expr {5 * [$block getDbUnitsPerMicron]}]
proc serpentine_key {inst band} {
  lassign [center $inst] x y
  set row [expr {$y / $band}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  return [list $row $x]
}

set chains {}
dict for {clock flops} $flops_by_clock {
  set keyed {}
  foreach flop $flops {
    set edge [expr {[string match SDFL* [[$flop getMaster] getName]] ? 0 : 1}]
    lappend keyed [list $edge {*}[serpentine_key $flop $band] $flop]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  set indexes [lsearch -all -exact $chain_clocks $clock]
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
    set entry [port_center "scan_in\[$index\]"]
    set leads_with_negative [string match SDFL* [[[lindex $segment 0] getMaster] getName]]
    if {!$leads_with_negative && [distance [center [lindex $segment end]] $entry] < [distance [center [lindex $segment 0]] $entry]} {
      set segment [lreverse $segment]
    }
    lappend chains [list $index $clock $segment]
  }
}

# CONNECT
# The RTL ties each scan_out; the tie and its buffers go once the port is
# moved to the last flop.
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

set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain [lsort -index 0 -integer $chains] {
  lassign $chain index clock segment
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in == "NULL" || $scan_out == "NULL"} {
    utl::error FLW 824 "Chain $index has no scan_in or scan_out port."
  }
  set net [$scan_in getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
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

  puts $record "chain $index $clock [llength $segment]"
  foreach flop $segment {
    puts $record "  [$flop getName]"
  }
  utl::info FLW 825 [format "Scan chain %d on %s: %d flops, %s to %s" $index $clock [llength $segment] [[lindex $segment 0] getName] [[lindex $segment end] getName]]
}
close $record

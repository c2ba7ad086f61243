# SCAN ORDER BY CLOCK BRANCH
set block [ord::get_db_block]
set placed_path $::env(RESULTS_DIR)/scan_chains_placed.txt
set record_path $::env(RESULTS_DIR)/scan_chains.txt

# A net that has lost its last load loses its driver too, back to the first
# cell that still drives something.
proc ::scan_drop_dead {net} {
  while {$net != "NULL"} {
    set loads [llength [$net getBTerms]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return
    }
    set next [[lindex $inputs 0] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Centre of a flop and the distance between two centres, in database units
proc ::scan_point {flop} {
  set box [$flop getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc ::scan_distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# RECORD
# The stitch's own record of the placed design, which scan_stitch.tcl writes
# beside scan_chains.txt
set file [open $placed_path]
set chains {}
while {[gets $file line] >= 0} {
  if {[regexp {^chain } $line]} {
    lappend chains [list $line {}]
  } elseif {[string trim $line] ne ""} {
    set chain [lindex $chains end]
    lset chains end 1 [concat [lindex $chain 1] [list [string trim $line]]]
  }
}
close $file

set crossings_before 0
set crossings_after 0
set ordered {}
foreach chain $chains {
  lassign $chain header names
  if {[llength $names] < 2} {
    lappend ordered [list $header $names]
    continue
  }
  set index [lindex $header 1]
  set flops {}
  foreach name $names {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      utl::error FLW 861 "Scan order: chain $index names $name, which is not in the design."
    }
    if {[string match SDFL* [[$flop getMaster] getName]]} {
      utl::error FLW 862 "Scan order: chain $index holds the falling edge flop $name; its order is left to the stitch."
    }
    lappend flops $flop
  }

  # From the chain's first flop, the leaf with the flop nearest the chain's
  # end so far comes next, and its flops follow each other nearest first.
  # The last flop stays last: the path from it to scan_out may share cells
  # with its functional fanout, which the placement's repair built.
  set last [lindex $flops end]
  set leaves {}
  set previous ""
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings_before
    }
    set previous $leaf
    if {$flop ne $last} {
      dict lappend leaves $leaf [list $flop {*}[::scan_point $flop]]
    }
  }
  set point [::scan_point [lindex $flops 0]]
  set order {}
  while {[dict size $leaves]} {
    set best ""
    dict for {leaf members} $leaves {
      foreach member $members {
        set distance [::scan_distance $point [lrange $member 1 2]]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    set members [dict get $leaves $best]
    dict unset leaves $best
    while {[llength $members]} {
      set nearest 0
      set nearest_distance ""
      set position 0
      foreach member $members {
        set distance [::scan_distance $point [lrange $member 1 2]]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
          set nearest $position
          set nearest_distance $distance
        }
        incr position
      }
      set member [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend order [lindex $member 0]
      set point [lrange $member 1 2]
    }
  }
  lappend order $last
  set previous ""
  foreach flop $order {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings_after
    }
    set previous $leaf
  }

  # Wires: the net into the chain's first flop feeds the new first flop, and
  # each flop's QN feeds the next.
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set dropped {}
  foreach flop $flops {
    set input [$flop findITerm SI]
    lappend dropped [[$input getNet] getName]
    $input disconnect
  }
  set net $head
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  foreach name [lsort -unique $dropped] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      ::scan_drop_dead $net
    }
  }
  set names {}
  foreach flop $order {
    lappend names [$flop getName]
  }
  lappend ordered [list $header $names]
}

set file [open $record_path w]
foreach chain $ordered {
  lassign $chain header names
  puts $file $header
  foreach name $names {
    puts $file "  $name"
  }
}
close $file
utl::info FLW 863 "Scan hops between clock leaves: $crossings_before before the new order, $crossings_after after it."

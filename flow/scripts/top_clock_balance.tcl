# TOP CLOCK BALANCE
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
if {![info exists ::clock_balance_parasitics]} {
  set ::clock_balance_parasitics {estimate_parasitics -placement}
}
# The estimate times the trunk from the layers that it routes on
# (tools/clock_estimate.tcl).
if {[info exists ::env(CLOCK_ESTIMATE_TCL)]} {
  source $::env(CLOCK_ESTIMATE_TCL)
  ::clock_estimate_trunk
}
{*}$::clock_balance_parasitics

# KEPT CELLS
# The distribution's cells and nets are kept from repairs (top_clock.tcl);
# they are freed while the chains change and kept again after, chains too.
proc ::balance_keep {on} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clock_(root|node|tap|column|head|delay)} [$inst getName]]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    set net [get_nets [[[$inst findITerm Y] getNet] getName]]
    set keep_net [expr {![regexp {_registers} [$inst getName]]}]
    if {$on} {
      [[$inst findITerm Y] getNet] setSigType CLOCK
      set_dont_touch $cell
      if {$keep_net} {
        set_dont_touch $net
      }
    } else {
      unset_dont_touch $cell
      unset_dont_touch $net
    }
  }
}

# PARTITIONS' INSERTION
proc ::balance_insertion {master} {
  set path $::env(ABSTRACT_DIR)/${master}_slow.clock
  if {![file exists $path]} {
    utl::error FLW 881 "Clock balance: no $path."
  }
  set file [open $path]
  set found ""
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "clk"} {
      set found [lindex $line 2]
    }
  }
  close $file
  if {![string is double -strict $found]} {
    utl::error FLW 882 "Clock balance: no clk arrival in $path."
  }
  return $found
}
set ::balance_insertion {}
foreach master {cre_lane cre_slot_ctrl} {
  dict set ::balance_insertion $master [::balance_insertion $master]
  utl::info FLW 883 [format "%s: registers at %.1f ps behind its clock pin (slow, late)." $master \
    [dict get $::balance_insertion $master]]
}

# ARRIVALS
# The clock pins behind an instance: for a column tap its partition's clock
# pin alone; for a head the register clock pins behind it, through buffers
# and clock gates.
proc ::balance_sinks {inst} {
  set pins {}
  set tap [string match clock_tap_* [$inst getName]]
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} {
        lappend pins [list block [get_pins [$load getName]/[[$iterm getMTerm] getName]] [$master getName]]
      } elseif {$tap} {
        continue
      } elseif {[$load findITerm GCLK] ne "NULL"} {
        lappend nets [[$load findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        lappend pins [list register [get_pins [$load getName]/[[$iterm getMTerm] getName]]]
      }
    }
  }
  if {![llength $pins]} {
    utl::error FLW 887 "Clock balance: [$inst getName] reaches no clock pin."
  }
  return $pins
}
proc ::balance_arrival {head} {
  set sum 0.0
  set count 0
  foreach sink [dict get $::balance_sinks $head] {
    set arrival [get_property [lindex $sink 1] arrival_max_rise]
    if {[lindex $sink 0] eq "block"} {
      set arrival [expr {$arrival + [dict get $::balance_insertion [lindex $sink 2]]}]
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  set arrival [expr {$sum / $count}]
  if {[dict exists $::balance_offsets [$head getName]]} {
    set arrival [expr {$arrival + [dict get $::balance_offsets [$head getName]]}]
  }
  return $arrival
}
if {![info exists ::clock_balance_drivers]} {
  set ::clock_balance_drivers 1
}
if {![info exists ::balance_offsets]} {
  set ::balance_offsets {}
}

# Column taps first, then heads
set taps {}
set heads {}
set ::balance_sinks {}
foreach inst [$block getInsts] {
  if {[string match clock_tap_* [$inst getName]]} {
    lappend taps $inst
  } elseif {[string match clock_head_* [$inst getName]]} {
    lappend heads $inst
  } else {
    continue
  }
  dict set ::balance_sinks $inst [::balance_sinks $inst]
}
# The target follows the lanes' registers, whose trees are the longest and
# which the trunk reaches last. With CLOCK_BALANCE_AIM = latest it is the
# latest lane's arrival, and every tap and head is delayed to it. With mean
# it is the mean of the lanes' arrivals: the lanes stay where the trunk puts
# them, the nearer ones a little early and the farther ones a little late,
# and the controller's tap and every head aim at the mean, so that the
# top's registers need not wait for the farthest lane.
set ::balance_measured {}
set ::balance_aimed {}
set lanes {}
foreach inst [concat $taps $heads] {
  set arrival [::balance_arrival $inst]
  dict set ::balance_measured [$inst getName] $arrival
  set lane [expr {[string match clock_tap_* [$inst getName]] && [lindex [dict get $::balance_sinks $inst] 0 2] eq "cre_lane"}]
  if {$lane} {
    lappend lanes $arrival
  }
  # What aims at the target: every head and tap, but the lanes' taps when
  # aiming at their mean
  if {!$lane || $::env(CLOCK_BALANCE_AIM) ne "mean"} {
    dict set ::balance_aimed [$inst getName] $arrival
  }
}
if {$::env(CLOCK_BALANCE_AIM) eq "mean"} {
  set target [expr {[tcl::mathop::+ {*}$lanes] / [llength $lanes]}]
} else {
  set target [tcl::mathfunc::max {*}$lanes]
}
if {[info exists ::clock_balance_measure_only] && $::clock_balance_measure_only} {
  if {[info exists ::env(CLOCK_ESTIMATE_TCL)]} {
    ::clock_estimate_restore
  }
  return
}
utl::info FLW 884 [format "Clock taps and heads balanced to %.1f ps." $target]

# CHAINS
# The chain in front of a head, from the head backwards
proc ::balance_chain {head} {
  set chain {}
  set inst $head
  while 1 {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clock_delay* [$driver getName]]} {
      return $chain
    }
    lappend chain $driver
    set inst $driver
  }
}
proc ::balance_add {head} {
  set chain [::balance_chain $head]
  set first [expr {[llength $chain] ? [lindex $chain end] : $head}]
  set box [$head getBBox]
  set location [list [expr {[$box xMin] / double($::balance_units)}] [expr {[$box yMin] / double($::balance_units)}]]
  insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [get_pins [$first getName]/A] \
    -location $location -buffer_name clock_delay -net_name clock_delay
  {*}$::clock_balance_parasitics
  return [lindex [::balance_chain $head] end]
}
proc ::balance_remove {head} {
  set chain [::balance_chain $head]
  if {![llength $chain]} {
    return 0
  }
  # The first cell of the chain, the one added last, goes: its loads move to
  # its input's net.
  set cell [lindex $chain end]
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  {*}$::clock_balance_parasitics
  return 1
}
proc ::balance_size {inst head target} {
  ::balance_resize $inst $head $target $::env(CLOCK_DELAY_SIZES)
}
proc ::balance_resize {inst head target sizes} {
  set best [[$inst getMaster] getName]
  set best_arrival [::balance_arrival $head]
  foreach cell $sizes {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    {*}$::clock_balance_parasitics
    set arrival [::balance_arrival $head]
    if {abs($arrival - $target) < abs($best_arrival - $target)} {
      set best $cell
      set best_arrival $arrival
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  {*}$::clock_balance_parasitics
  return $best_arrival
}
set ::balance_units $units

::balance_keep 0
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set ::clock_balance_changed {}
set added 0
foreach head [concat $taps $heads] {
  set name [$head getName]
  set start [::balance_arrival $head]
  set arrival $start
  # Aiming at the lanes' mean, a lane's tap stays where the trunk puts it.
  if {$::env(CLOCK_BALANCE_AIM) eq "mean" && [string match clock_tap_* $name] \
      && [lindex [dict get $::balance_sinks $head] 0 2] eq "cre_lane"} {
    utl::info FLW 885 [format "%s: %.1f ps, left as the trunk reaches it." $name $start]
    continue
  }
  # Whole cells first: the first cell tells what one adds.
  if {$target - $arrival > $tolerance} {
    ::balance_add $head
    set step [expr {[::balance_arrival $head] - $arrival}]
    set arrival [::balance_arrival $head]
    set more [expr {$step > 0.5 ? int(($target - $arrival) / $step) : 0}]
    for {set i 0} {$i < $more && $i < 40} {incr i} {
      ::balance_add $head
    }
    set arrival [::balance_arrival $head]
  }
  # Too late by more than half a step: one cell fewer.
  while {$arrival - $target > $tolerance && [::balance_remove $head]} {
    set arrival [::balance_arrival $head]
  }
  set chain [::balance_chain $head]
  if {[llength $chain]} {
    set arrival [::balance_size [lindex $chain 0] $head $target]
  }
  # Still short by more than the tolerance: one cell more, sized, if that
  # comes nearer. Otherwise the new cell goes again, and the cell next to the
  # head takes back its size.
  if {$target - $arrival > $tolerance} {
    set before $arrival
    set sized [lindex $chain 0]
    if {$sized ne ""} {
      set size [[$sized getMaster] getName]
    }
    set new_cell [[::balance_add $head] getName]
    set chain [::balance_chain $head]
    set arrival [::balance_size [lindex $chain 0] $head $target]
    if {abs($arrival - $target) >= abs($before - $target)} {
      set tried $arrival
      ::balance_remove $head
      if {[[ord::get_db_block] findInst $new_cell] ne "NULL"} {
        utl::error FLW 889 "Clock balance: $new_cell, added to $name, was not the cell taken out."
      }
      if {$sized ne ""} {
        $sized swapMaster [[ord::get_db] findMaster $size]
        {*}$::clock_balance_parasitics
      }
      set chain [::balance_chain $head]
      set arrival [::balance_arrival $head]
      utl::info FLW 888 [format "%s: one more delay cell reads %.1f ps; %s taken out, %.1f ps as before it (%.1f)." \
        $name $tried $new_cell $arrival $before]
    }
  }
  # Still off by more than the tolerance: the head itself takes the size of
  # CLOCK_DRIVER_SIZES that comes nearest (before routing only).
  if {abs($target - $arrival) > $tolerance && $::clock_balance_drivers} {
    set arrival [::balance_resize $head $head $target $::env(CLOCK_DRIVER_SIZES)]
  }
  if {$arrival != $start} {
    lappend ::clock_balance_changed $name {*}[lmap cell $chain { $cell getName }]
  }
  utl::info FLW 885 [format "%s: %.1f to %.1f ps against %.1f ps, %d delay cells." $name $start $arrival $target \
    [llength $chain]]
  incr added [llength $chain]
}
::balance_keep 1
utl::info FLW 886 "$added delay cells balance the top's clock taps and heads."
if {[info exists ::env(CLOCK_ESTIMATE_TCL)]} {
  ::clock_estimate_restore
}

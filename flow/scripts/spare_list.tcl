read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set faults {}

proc spare_fault {text} {
  upvar #0 faults faults
  lappend faults $text
  utl::warn FLW 921 "Spare list: $text"
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "no net" : [$net getName]}]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || ([$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "CLOCK")} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# The input port a pin traces back to through buffers and inverters, or ""
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inputs [signal_inputs [$driver getInst]]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# The chain of a scan flop, traced back from its SI through flops, buffers,
# inverters and partitions to a scan_in port
proc source_chain {flop} {
  set net [pin_net $flop SI]
  set limit [llength [[ord::get_db_block] getInsts]]
  for {set step 0} {$step < $limit && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
          return $index
        }
        return ""
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      if {![regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> inner]} {
        return ""
      }
      set net [pin_net $inst "scan_in\[$inner\]"]
    } elseif {[string match SDF* [$master getName]]} {
      set net [pin_net $inst SI]
    } else {
      set inputs [signal_inputs $inst]
      if {[llength $inputs] != 1} {
        return ""
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return ""
}

# A spare's low net must be its own group's.
proc own_low {net group} {
  return [expr {$net ne "NULL" && [regexp "^spare${group}_low\\d+\$" [$net getName]]}]
}

# A pin that left the ties for a net of the design was taken by a metal-only
# change. One on no net or on another group's tie is a fault.
proc taken {net} {
  return [expr {$net ne "NULL" && ![regexp {^spare\d\d_low\d+$} [$net getName]]}]
}

# CHAIN RECORD
set recorded [dict create]
set record_path $::env(RESULTS_DIR)/scan_chains.txt
if {![file exists $record_path]} {
  utl::error FLW 922 "Spare list: no scan chain record $record_path."
}
set record [open $record_path]
set chain ""
while {[gets $record line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    continue
  }
  if {[string trim $line] ne "" && $chain ne ""} {
    dict set recorded [string trim $line] $chain
  }
}
close $record

# SPARES
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare* $name]} {
    continue
  }
  if {![regexp {^spare(\d\d)_([a-z][a-z0-9_]*)$} $name -> group role]} {
    spare_fault "$name is no spare name."
    continue
  }
  set master [[$inst getMaster] getName]
  set location [$inst getLocation]
  set x [format %.3f [expr {[lindex $location 0] / double($units)}]]
  set y [format %.3f [expr {[lindex $location 1] / double($units)}]]
  set clock -
  set chain -
  set used -

  if {[regexp {^tie\d+$} $role]} {
    set net [pin_net $inst L]
    if {![string match TIELO* $master] || ![own_low $net $group]} {
      spare_fault "$name ($master) drives [net_name $net], not a spare${group}_low net."
    } else {
      foreach iterm [$net getITerms] {
        set load [[$iterm getInst] getName]
        if {![string match spare${group}_* $load]} {
          spare_fault "[$net getName] reaches $load/[[$iterm getMTerm] getName] outside its group."
        }
      }
      if {[llength [$net getBTerms]]} {
        spare_fault "[$net getName] reaches a port."
      }
    }
    set tie [net_name $net]

  } elseif {[regexp {^flop\d+$} $role]} {
    set net [pin_net $inst D]
    set tie [net_name $net]
    if {[taken $net]} {
      set used yes
      set tie -
    } elseif {![own_low $net $group]} {
      spare_fault "$name/D is on [net_name $net], not a spare${group}_low net."
    }
    if {[source_port [pin_net $inst SE]] ne "scan_en"} {
      spare_fault "$name/SE does not come from scan_en."
    }
    set clock [source_port [pin_net $inst CLK]]
    if {$clock eq ""} {
      spare_fault "$name/CLK reaches no port through buffers and inverters."
      set clock -
    }
    set chain [source_chain $inst]
    if {$chain eq ""} {
      spare_fault "$name/SI reaches no scan_in port."
      set chain -
    } elseif {![dict exists $recorded $name] || [dict get $recorded $name] != $chain} {
      spare_fault "$name is on chain $chain, which scan_chains.txt does not record."
    }

  } else {
    set tie ""
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        if {[taken $net]} {
          set used yes
        } elseif {![own_low $net $group]} {
          spare_fault "$name/[[$iterm getMTerm] getName] is on [net_name $net], not a spare${group}_low net."
        } elseif {$tie eq ""} {
          set tie [$net getName]
        } elseif {$tie ne [$net getName]} {
          set tie "$tie,[$net getName]"
        }
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs $iterm
      }
    }
    set loads 0
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        incr loads
        if {$used eq "-"} {
          spare_fault "$name/[[$iterm getMTerm] getName] drives [$net getName]."
        }
      }
    }
    if {$used eq "yes" && !$loads} {
      spare_fault "$name takes inputs from the design but drives nothing."
    }
    if {$tie eq ""} {
      set tie -
    }
  }
  lappend rows [list $name $master $group $x $y $tie $clock $chain $used]
}

if {![llength $rows]} {
  spare_fault "the block has no spare cells."
}
if {[llength $faults]} {
  utl::error FLW 923 "Spare list: [llength $faults] faults, the first: [lindex $faults 0]"
}

# LIST
set list [open $::env(SPARE_LIST) w]
puts $list [join {instance cell group x_um y_um tie_net clock chain used} "\t"]
set taken_count 0
foreach row [lsort -index 0 $rows] {
  puts $list [join $row "\t"]
  if {[lindex $row end] eq "yes"} {
    incr taken_count
  }
}
close $list
utl::info FLW 924 "Spare list: [llength $rows] spare cells, $taken_count of them used, in $::env(SPARE_LIST)."

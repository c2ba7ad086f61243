# BUDGET FILES
# A partition's budget file holds the [[timing.port]] tables that its sign-off
# includes as they stand. This reader takes only the keys below, and stops at
# any line it cannot read.
proc read_port_budgets {path} {
  set entries {}
  set file [open $path]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} {
      continue
    }
    if {$line eq {[[timing.port]]}} {
      lappend entries [dict create]
      continue
    }
    if {![llength $entries] || ![regexp {^(name|driver|load_ff|input_ns|output_ns)\s*=\s*(.+)$} $line -> key value]} {
      close $file
      error "$path:$number: cannot read '$line'"
    }
    if {[regexp {^"([^"]+)"$} $value -> text]} {
      set value $text
    } elseif {[regexp {^\[\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]$} $value -> least most]} {
      set value [list [expr {$least * 1000.0}] [expr {$most * 1000.0}]]
    } elseif {![string is double -strict $value]} {
      close $file
      error "$path:$number: cannot read the value of $key"
    }
    set entry [lindex $entries end]
    dict set entry $key $value
    lset entries end $entry
  }
  close $file
  return $entries
}

# The first table whose name matches the port gives each key.
proc port_budget {entries name key} {
  foreach entry $entries {
    if {[dict exists $entry $key] && [string match [dict get $entry name] $name]} {
      return [dict get $entry $key]
    }
  }
  return ""
}

# Ports that share a value get one command.
proc group_ports {entries ports key} {
  set groups [dict create]
  foreach port $ports {
    set value [port_budget $entries [get_full_name $port] $key]
    if {$value ne ""} {
      dict lappend groups $value $port
    }
  }
  return $groups
}

# DRIVERS AND LOADS
proc set_port_environment {entries} {
  dict for {cell ports} [group_ports $entries [all_inputs] driver] {
    set_driving_cell -lib_cell $cell -pin Y $ports
  }
  dict for {load ports} [group_ports $entries [all_outputs] load_ff] {
    set_load $load $ports
  }
}

# DELAYS
# clocks maps port patterns to the clock that the port's budget counts from;
# other ports count from clk.
proc set_port_budgets {entries clocks} {
  set reference [dict create]
  foreach clock [lsort -unique [concat clk [dict values $clocks]]] {
    dict set reference $clock [at_mean_arrival $clock]
  }
  foreach {side ports command} [list input_ns [all_inputs -no_clocks] set_input_delay \
      output_ns [all_outputs] set_output_delay] {
    dict for {budget members} [group_ports $entries $ports $side] {
      lassign $budget least most
      set by_clock [dict create]
      foreach port $members {
        set clock clk
        dict for {pattern named} $clocks {
          if {[string match $pattern [get_full_name $port]]} {
            set clock $named
          }
        }
        dict lappend by_clock $clock $port
      }
      dict for {clock group} $by_clock {
        $command {*}[dict get $reference $clock] -max $most $group
        $command {*}[dict get $reference $clock] -min $least $group
      }
    }
  }
}

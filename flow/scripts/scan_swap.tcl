# SCAN FLOP SWAP
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port == "NULL" || [$scan_enable_port getNet] == "NULL"} {
  utl::error FLW 811 "The netlist has no scan_en port."
}
set scan_enable [$scan_enable_port getNet]

set excluded_patterns {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set excluded_patterns $::env(SCAN_EXCLUDE)
}

proc excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# DFFHQx4 has no scan twin, so it becomes SDFHx4 with an inverter behind its
# output.
proc scan_master {plain_name} {
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $plain_name -> drive suffix]} {
    return [list SDFHx${drive}_$suffix 0]
  }
  if {[regexp {^DFFLQNx([123])_(ASAP7_75t_\w+)$} $plain_name -> drive suffix]} {
    return [list SDFLx${drive}_$suffix 0]
  }
  if {[regexp {^DFFHQx4_(ASAP7_75t_\w+)$} $plain_name -> suffix]} {
    return [list SDFHx4_$suffix 1]
  }
  return {}
}

set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  set choice [scan_master $plain]
  if {$choice == ""} {
    continue
  }
  set name [$inst getName]
  if {[excluded $name $excluded_patterns]} {
    lappend kept $name
    continue
  }
  lassign $choice scan_name needs_inverter
  set scan [$db findMaster $scan_name]
  if {$scan == "NULL"} {
    utl::error FLW 812 "Scan master $scan_name is not loaded."
  }

  # The scan master has a pin more, so the flop is rebuilt under its own name
  # rather than swapped.
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan $name]
  foreach {pin net} $connections {
    if {$needs_inverter && $pin == "Q"} {
      regexp {_(ASAP7_75t_\w+)$} $scan_name -> suffix
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_$suffix] ${name}_q_inverter]
      set inverted_net [odb::dbNet_create $block ${name}_qn]
      [$flop findITerm QN] connect $inverted_net
      [$inverter findITerm A] connect $inverted_net
      [$inverter findITerm Y] connect $net
      incr inverted
    } else {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 813 "Scan swap: $swapped flops on scan masters ($inverted with an output inverter), [llength $kept] synchronizer flops kept plain."
foreach name $kept {
  puts "  kept plain: $name"
}

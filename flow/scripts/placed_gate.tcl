# CONSTRAINTS
# Every endpoint must be timed and every register clocked.
set report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set channel [open $report]
set text [read $channel]
close $channel
if {[regexp {(\d+) unconstrained endpoints?} $text -> count] && $count > 0} {
  utl::error FLW 841 "$count unconstrained endpoints, listed in $report."
}
if {[regexp {(\d+) unclocked register} $text -> count] && $count > 0} {
  utl::error FLW 842 "$count unclocked register pins, listed in $report."
}

# MACROS
# Every macro is fixed inside the core, on the manufacturing grid, and clear
# of every other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    utl::error FLW 843 "Macro $name is not fixed."
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 844 "Macro $name leaves the core."
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 845 "Macro $name is off the manufacturing grid."
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 846 "Macros $name and [$other getName] overlap."
    }
  }
  lappend macros $inst
}

# SUPPLY
# Every supply pin is on a net, and each supply net's shapes are joined. The
# top has no supply pins, since sign-off feeds its M9 straps at points.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      utl::error FLW 847 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net."
    }
  }
}
foreach net_name {VDD VSS} {
  set options {}
  if {[$block findBTerm $net_name] == "NULL"} {
    set options -dont_require_terminals
  }
  check_power_grid -net $net_name -error_file $::env(REPORTS_DIR)/3_grid_$net_name.rpt {*}$options
}

# ROUTED EXTRACTION
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set extraction [list -ext_model_file $::env(RCX_RULES)]
define_process_corner -ext_model_index 0 X
proc ::routed_extract {} {
  extract_parasitics {*}$::routed_extraction
  write_spef $::env(RESULTS_DIR)/5_3_balance.spef
  read_spef $::env(RESULTS_DIR)/5_3_balance.spef
}
set ::routed_extraction $extraction

# ROUNDS
# Each round measures the routed arrivals and the estimate's, balances on the
# estimate plus their difference, routes the changed nets and extracts. The
# rounds end once the taps and heads that aim at the target lie within twice
# the tolerance, after CLOCK_ROUTED_ROUNDS, or when a round gains nothing.
proc ::routed_measure {} {
  set ::balance_offsets {}
  set ::clock_balance_measure_only 1
  set ::clock_balance_parasitics {}
  source $::env(CLOCK_BALANCE_TCL)
  return $::balance_measured
}
# The spread of what aims at the target
proc ::routed_spread {measured} {
  set values [dict values $::balance_aimed]
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}
::routed_extract
set routed [::routed_measure]
set spread [::routed_spread $routed]
utl::info FLW 890 [format "Routed taps and heads that aim at the target lie within %.1f ps of each other." $spread]
remove_fillers
for {set round 1} {$round <= $::env(CLOCK_ROUTED_ROUNDS) && $spread > 2 * $::env(CLOCK_BALANCE_TOLERANCE)} {incr round} {
  # Offsets from the estimate to the routed extraction
  set ::balance_offsets {}
  set ::clock_balance_measure_only 1
  set ::clock_balance_parasitics {estimate_parasitics -placement}
  source $::env(CLOCK_BALANCE_TCL)
  set ::balance_offsets {}
  dict for {name arrival} $routed {
    dict set ::balance_offsets $name [expr {$arrival - [dict get $::balance_measured $name]}]
  }

  # Balance. Unchanged cells are locked, so that legalizing moves only the
  # chains' cells.
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  set ::clock_balance_measure_only 0
  set ::clock_balance_drivers 0
  source $::env(CLOCK_BALANCE_TCL)
  foreach name $::clock_balance_changed {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  # The nets of every chain that changed are routed again, and the input of
  # its head; the heads' own outputs keep their wires.
  set nets {}
  foreach name $::clock_balance_changed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set iterms [expr {[string match clock_delay* $name] ? [$inst getITerms] : [list [$inst findITerm A]]}]
    foreach iterm $iterms {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {CLOCK SIGNAL}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 892 "Round $round: [dict size $nets] clock nets are routed again."
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0

  # What is left
  ::routed_extract
  set routed [::routed_measure]
  set last $spread
  set spread [::routed_spread $routed]
  utl::info FLW 893 [format "Round %d: routed taps and heads that aim at the target lie within %.1f ps of each other." \
    $round $spread]
  if {$spread >= $last} {
    break
  }
}
dict for {name arrival} $routed {
  utl::info FLW 894 [format "%s: %.1f ps routed." $name $arrival]
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_3_balance.odb

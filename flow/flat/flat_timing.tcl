# INPUTS
proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  set path $::env($name)
  if {![file isfile $path] || [file size $path] == 0} {
    error "$name: $path is missing or empty"
  }
  lappend ::inputs $name $path
  return $path
}

set started [clock milliseconds]
set inputs {}
set scope $::env(FLAT_SCOPE)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set constraints $::env(FLAT_CONSTRAINTS)
set out $::env(FLAT_OUT)
file mkdir $out

# LIBRARIES
# The memories have typical views only, which serve at both corners.
foreach library $::env(FLAT_LIBS) {
  if {![file isfile $library]} {
    error "Liberty file $library is missing"
  }
  read_liberty $library
}

# NETLISTS AND PARASITICS
# The flat design keeps its hierarchy, so that each partition copy takes the
# parasitics of its own level under its instance name.
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set controller u_slot_ctrl
switch $scope {
  flat {
    set design afton_cre
    read_verilog [input_file FLAT_LANE_NETLIST]
    read_verilog [input_file FLAT_CTRL_NETLIST]
    read_verilog [input_file FLAT_TOP_NETLIST]
    link_design -hier $design
    read_spef [input_file FLAT_TOP_SPEF]
    set lane_parasitics [input_file FLAT_LANE_SPEF]
    foreach lane $lanes {
      read_spef -path $lane $lane_parasitics
    }
    read_spef -path $controller [input_file FLAT_CTRL_SPEF]
  }
  lane {
    set design cre_lane
    read_verilog [input_file FLAT_LANE_NETLIST]
    link_design $design
    read_spef [input_file FLAT_LANE_SPEF]
  }
  ctrl {
    set design cre_slot_ctrl
    read_verilog [input_file FLAT_CTRL_NETLIST]
    link_design $design
    read_spef [input_file FLAT_CTRL_SPEF]
  }
  default {
    error "unknown scope $scope"
  }
}

# A driver without parasitics and with loads means that a SPEF did not match
# its level or instance. Drivers of unused adder outputs have no wire at all.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "[llength $unannotated] loaded drivers have no parasitics, such as [lrange $unannotated 0 4]"
}

# CONSTRAINTS
# The committed mode file of the level, read as sign-off reads it, after the
# clock tree.
set ::clock_tree_built 1
read_sdc [file join $constraints ${design}_${mode}.sdc]
set_propagated_clock [all_clocks]

if {$scope eq "flat"} {
  # The top's constraints see the partitions as blocks, so the memories
  # inside them get their typical-only derate here.
  foreach memory {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
  }

  # The register bridge inside the controller is the only crossing between
  # clk and hclk. Its paths take the controller's own bound of one core period
  # instead of being timed as synchronous.
  set crossing_bound 888.8
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
  # The bus and core clocks are asynchronous, so no hold relation exists.
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
  # The core and bus clocks are asynchronous, so no hold relation exists.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
}

# SUMMARY
# Failing endpoints are counted once, and the five worst are named.
proc failing_ends {file side} {
  set ends {}
  set paths [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
    -sort_by_slack]
  foreach path $paths {
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$slack >= 0 || [dict exists $ends $endpoint]} continue
    dict set ends $endpoint 1
    if {[dict size $ends] <= 5} {
      puts $file [join [list failing_path $side $slack [get_full_name [get_property $path startpoint]] $endpoint] \t]
    }
  }
  return [dict size $ends]
}

set summary [open $out/summary.tsv w]
puts $summary "scope\t$scope"
puts $summary "mode\t$mode"
puts $summary "corner\t$corner"
puts $summary "setup_wns\t[worst_slack -max]"
puts $summary "setup_tns\t[total_negative_slack -max]"
puts $summary "setup_failing\t[failing_ends $summary max]"
puts $summary "hold_wns\t[worst_slack -min]"
puts $summary "hold_tns\t[total_negative_slack -min]"
puts $summary "hold_failing\t[failing_ends $summary min]"

with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -verbose}
puts $summary "unconstrained_report\t[string map {\n { | } \t { }} [string trim $unconstrained]]"

# Mean late clock arrival at the registers of each part of the design, which
# shows how well the top's trees are balanced to the partitions.
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set part top
    if {$scope eq "flat" && [regexp {^(u_lane[0-3]|u_slot_ctrl)/} [get_full_name $pin] -> instance]} {
      set part $instance
    }
    dict lappend arrivals $part $arrival
  }
  dict for {part times} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $summary "clock_arrival\t[get_full_name $clock]\t$part\t$mean\t[llength $times]"
  }
}
foreach {name path} $inputs {
  puts $summary "input\t$name\t$path"
}
close $summary

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $out/hold.rpt

# PORT SLACK
# Each partition port's worst slack, setup and hold. In the flat design it is
# read at the partition's pin in each placement, alone at the level's ports.
proc port_row {file instance pin} {
  set clock [expr {[llength [get_property $pin clocks]] > 0}]
  puts $file [join [list $instance [get_property $pin name] [get_property $pin direction] $clock \
    [get_property $pin slack_max] [get_property $pin slack_min]] \t]
}

set ports [open $out/ports.tsv w]
puts $ports "instance\tport\tdirection\tclock\tsetup\thold"
if {$scope eq "flat"} {
  foreach instance [concat $lanes $controller] {
    foreach pin [get_pins $instance/*] {
      port_row $ports $instance $pin
    }
  }
} else {
  foreach port [concat [all_inputs] [all_outputs]] {
    port_row $ports - $port
  }
}
close $ports

# PARTITION CROSSINGS
# The worst paths into and out of each partition copy, ten of each kind with
# one per endpoint, and the worst of each in full.
if {$scope eq "flat"} {
  set derated {}
  set crossings [open $out/crossings.tsv w]
  puts $crossings "instance\tentry\tside\tslack\tstartpoint\tendpoint"
  foreach instance [concat $lanes $controller] {
    foreach entry {input output} {
      set pins [get_pins -filter "direction == $entry" $instance/*]
      foreach side {max min} {
        set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 10 \
          -endpoint_path_count 1 -sort_by_slack]
        foreach path [lrange $paths 0 9] {
          puts $crossings [join [list $instance $entry $side [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
        }
        report_checks -through $pins -path_delay $side -group_path_count 1 -format full_clock_expanded \
          -fields {slew cap fanout} -digits 1 >> $out/crossings_$side.rpt
      }
    }
  }
  close $crossings

  # CROSSING CLASSES
  # The worst path of each partition copy's inputs and outputs again, by
  # where its other end lies: the top's registers, the other partition's
  # registers, or the top's ports.
  set ends {top {} u_slot_ctrl {} lanes {}}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set owner [expr {[string match u_lane* $name] ? "lanes" : ([string match u_slot_ctrl/* $name] ? "u_slot_ctrl" : "top")}]
    dict lappend ends $owner $pin
  }
  set data_ends {top {} u_slot_ctrl {} lanes {}}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    set owner [expr {[string match u_lane* $name] ? "lanes" : ([string match u_slot_ctrl/* $name] ? "u_slot_ctrl" : "top")}]
    dict lappend data_ends $owner $pin
  }
  foreach instance [concat $lanes $controller] {
    set others [expr {$instance eq $controller ? {top lanes ports} : {top u_slot_ctrl ports}}]
    foreach entry {input output} {
      set pins [get_pins -filter "direction == $entry" $instance/*]
      foreach other $others {
        foreach side {max min} {
          if {$other eq "ports"} {
            set far [expr {$entry eq "input" ? [list -from [all_inputs -no_clocks]] : [list -to [all_outputs]]}]
          } elseif {$entry eq "input"} {
            set far [list -from [dict get $ends $other]]
          } else {
            set far [list -to [dict get $data_ends $other]]
          }
          set paths [find_timing_paths {*}$far -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
          if {[llength $paths]} {
            set path [lindex $paths 0]
            lappend derated [list $instance $entry $other $side [get_property $path slack] \
              [get_property $path startpoint] [get_property $path endpoint]]
          }
        }
      }
    }
  }

  # DERATE COST
  # What the 5% early and late derates cost each crossing's worst path: the
  # same path, start to end, is timed again with them at 1, and then with
  # the data paths' derates alone, which leaves the clock paths' share. The
  # memories' own derates stay. This is the last step of the session, since
  # it changes the constraints.
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late 1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late 1.0 -net_delay
  proc ::derated_slack {start end side} {
    set paths [find_timing_paths -from $start -to $end -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      error "derate cost: no path from [get_full_name $start] to [get_full_name $end]"
    }
    get_property [lindex $paths 0] slack
  }
  set without {}
  foreach row $derated {
    lassign $row instance entry other side with start end
    lappend without [::derated_slack $start $end $side]
  }
  # The data paths' derates alone, which the clock's design does not change
  set_timing_derate -early 0.95 -data -cell_delay
  set_timing_derate -late 1.05 -data -cell_delay
  set_timing_derate -early 0.95 -data -net_delay
  set_timing_derate -late 1.05 -data -net_delay
  set costs [open $out/crossing_derates.tsv w]
  puts $costs "instance\tentry\tother\tside\tslack\tslack_without\tcost\tclock_cost\tstartpoint\tendpoint"
  foreach row $derated none $without {
    lassign $row instance entry other side with start end
    set data_only [::derated_slack $start $end $side]
    puts $costs [join [list $instance $entry $other $side $with $none [expr {$none - $with}] [expr {$data_only - $with}] \
      [get_full_name $start] [get_full_name $end]] \t]
  }
  close $costs
}

# The reporter takes a session only with this line in its summary.
set summary [open $out/summary.tsv a]
puts $summary "seconds\t[expr {([clock milliseconds] - $started) / 1000.0}]"
puts $summary "complete\t1"
close $summary

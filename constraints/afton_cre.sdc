# MODE
# The sign-off modes set constraint_mode to func or shift before this file.
# Without it the file serves the layout flow: functional clocks with scan_en
# and test_mode left free, so that shift paths are timed and repaired too.
if {![info exists constraint_mode]} {
    set constraint_mode flow
}

# CLOCKS
set clk_period [expr {$constraint_mode eq "shift" ? 10000.0 : 888.8}]
set hclk_period [expr {$constraint_mode eq "shift" ? 10000.0 : 2500.0}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# CASE ANALYSIS
if {$constraint_mode ne "flow"} {
    set test_value [expr {$constraint_mode eq "shift" ? 1 : 0}]
    # Scan shift is off in functional mode and on in shift mode.
    set_case_analysis $test_value [get_ports scan_en]
    # Test mode, which bypasses the reset synchronizers, follows scan shift.
    set_case_analysis $test_value [get_ports test_mode]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# Delays count from the mean clock arrival at this level's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# FLOW GUARD
# Port delays count from the register nearest the mean clock arrival, which
# each session picks anew: the flow with both corners loaded, sign-off with
# one, and flat timing with the partitions' registers among them. Sign-off
# read the setup of contrib0_child[5] 16.6 ps below the flow, and a session
# of the flow's constraints at the slow corner alone 20.9 ps below it (run
# release_1.1_trial). Flat timing read the hold of result_data[46] 22.2 ps
# below the flow (run release_1.1_candidate). The flow therefore times every
# port 30 ps tighter for setup and the outputs 25 ps tighter for hold, on
# top of the routing ECO's 12 ps hold margin.
set setup_guard [expr {$constraint_mode eq "flow" ? 30 : 0}]
set hold_guard [expr {$constraint_mode eq "flow" ? 25 : 0}]

# Contribution streams
set contribution_inputs [get_ports -filter "direction == input" contrib*]
set_input_delay {*}$core -max [expr {400 + $setup_guard}] $contribution_inputs
set_input_delay {*}$core -min 0 $contribution_inputs
set_output_delay {*}$core -max [expr {350 + $setup_guard}] [get_ports contrib*_ready]
set_output_delay {*}$core -min [expr {-$hold_guard}] [get_ports contrib*_ready]

# Result stream towards the distant egress arbiter, and its credits
set result_outputs [get_ports -filter "direction == output" result_*]
set_output_delay {*}$core -max [expr {445 + $setup_guard}] $result_outputs
set_output_delay {*}$core -min [expr {-$hold_guard}] $result_outputs
set_input_delay {*}$core -max [expr {400 + $setup_guard}] [get_ports result_credit]
set_input_delay {*}$core -min 0 [get_ports result_credit]

# AHB-Lite and the interrupt
set bus_inputs [get_ports -filter "direction == input" ahb_h*]
set_input_delay {*}$bus -max [expr {1000 + $setup_guard}] $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set bus_outputs [get_ports -filter "direction == output" {ahb_h* irq_error}]
set_output_delay {*}$bus -max [expr {1000 + $setup_guard}] $bus_outputs
set_output_delay {*}$bus -min [expr {-$hold_guard}] $bus_outputs

# Scan chains: 15 shifts on hclk, the others on clk
for {set chain 0} {$chain < 16} {incr chain} {
    set outside $core
    if {$chain == 15} {
        set outside $bus
    }
    set_input_delay {*}$outside -max [expr {200 + $setup_guard}] [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max [expr {200 + $setup_guard}] [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min [expr {-$hold_guard}] [get_ports "scan_out\[$chain\]"]
}
if {$constraint_mode eq "flow"} {
    set test_inputs [get_ports {scan_en test_mode}]
    set_input_delay {*}$core -max [expr {200 + $setup_guard}] $test_inputs
    set_input_delay {*}$core -min 0 $test_inputs
    set_input_delay {*}$bus -max [expr {200 + $setup_guard}] -add_delay $test_inputs
    set_input_delay {*}$bus -min 0 -add_delay $test_inputs
    # Scan enable and test mode change only between shift and capture, at the
    # 10 ns shift period, so the flow bounds them to that period and keeps
    # their hold checks for repair. Both sign-off modes hold them constant by
    # case analysis, so this bound is the only timing they get.
    set_max_delay 10000 -from $test_inputs
}

# ASYNCHRONOUS RESETS
# Both resets assert asynchronously and are released through two-flop
# synchronizers, so they carry no port budget. Each is bounded to the period
# of its own domain instead of being cut.
# rst_n reaches the core synchronizer and, in test mode, its bypass.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_n]
# rst_n asserts asynchronously, so it has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# hresetn reaches the bus synchronizer and, in test mode, its bypass.
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
# hresetn asserts asynchronously, so it has no hold relation to hclk.
set_false_path -hold -from [get_ports hresetn]

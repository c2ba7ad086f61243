# MODE
# The sign-off modes set constraint_mode to func or shift before this file.
# Without it the file serves the layout flow: functional clocks with scan_en
# and test_mode left free, so that shift paths are timed and repaired too.
if {![info exists constraint_mode]} {
    set constraint_mode flow
}

# CLOCKS
set clk_period [expr {$constraint_mode eq "shift" ? 10000.0 : 888.8}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CASE ANALYSIS
if {$constraint_mode ne "flow"} {
    set test_value [expr {$constraint_mode eq "shift" ? 1 : 0}]
    # Scan shift is off in functional mode and on in shift mode.
    set_case_analysis $test_value [get_ports scan_en]
    # Test mode follows scan shift in both sign-off modes.
    set_case_analysis $test_value [get_ports test_mode]
}

# PORT DRIVERS AND LOADS
set constraint_dir [file dirname [file normalize [info script]]]
source [file join $constraint_dir budgets.tcl]
set budgets [read_port_budgets [file join $constraint_dir budgets cre_lane.toml]]
set_port_environment $budgets

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so they take 10% instead of 5%.
foreach memory {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# PORT BUDGETS
# Delays count from the mean clock arrival at this level's registers.
source /opt/signoff/sdc.tcl
set_port_budgets $budgets {}

# TEST INPUTS
set core [at_mean_arrival clk]
if {$constraint_mode eq "flow"} {
    set test_inputs [get_ports {scan_en test_mode}]
    set_input_delay {*}$core -max 500 $test_inputs
    set_input_delay {*}$core -min 0 $test_inputs
    # Scan enable and test mode change only between shift and capture, at the
    # 10 ns shift period, so the flow bounds them to that period and keeps
    # their hold checks for repair. Both sign-off modes hold them constant by
    # case analysis, so this bound is the only timing they get.
    set_max_delay 10000 -from $test_inputs
}

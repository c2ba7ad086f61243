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
    # Test mode follows scan shift in both sign-off modes.
    set_case_analysis $test_value [get_ports test_mode]
}

# PORT DRIVERS AND LOADS
set constraint_dir [file dirname [file normalize [info script]]]
source [file join $constraint_dir budgets.tcl]
set budgets [read_port_budgets [file join $constraint_dir budgets cre_slot_ctrl.toml]]
set_port_environment $budgets

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The scoreboard memory has a typical view only, so it takes 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT BUDGETS
# Delays count from the mean clock arrival at this level's registers of the
# port's clock. The bus ports and scan chain 3 shift on hclk.
source /opt/signoff/sdc.tcl
set_port_budgets $budgets {
  ahb_h* hclk
  hresetn hclk
  irq_error hclk
  {scan_in\[3\]} hclk
  {scan_out\[3\]} hclk
}

# TEST INPUTS
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]
if {$constraint_mode eq "flow"} {
    set test_inputs [get_ports {scan_en test_mode}]
    set_input_delay {*}$core -max 500 $test_inputs
    set_input_delay {*}$core -min 0 $test_inputs
    set_input_delay {*}$bus -max 500 -add_delay $test_inputs
    set_input_delay {*}$bus -min 0 -add_delay $test_inputs
    # Scan enable and test mode change only between shift and capture, at the
    # 10 ns shift period, so the flow bounds them to that period and keeps
    # their hold checks for repair. Both sign-off modes hold them constant by
    # case analysis, so this bound is the only timing they get.
    set_max_delay 10000 -from $test_inputs
}

# CLOCK DOMAIN CROSSINGS
# The register bridge crosses between hclk and clk with a request and an
# acknowledge through two-flop synchronizers, and holds address, write data
# and read data stable while they are sampled. Every path between the two
# clocks belongs to the bridge, so the paths are bounded to one core period
# rather than cut, which keeps the held words well inside the two cycles of
# synchronizer latency.
set crossing_bound 888.8
# Bus half to core half: request, alive, address and write data.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The bus and core clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Core half to bus half: acknowledge, ready, link, interrupt and read data.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The core and bus clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

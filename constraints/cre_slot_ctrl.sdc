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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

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
# port's clock and give the time spent outside the controller, of the
# 861.8 ps left after the setup uncertainty on clk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# Issued operation, reset and credits, from registers beside the controller:
# 250 ps outside, 612 ps inside, which also cover hdr_slot on its way to the
# scoreboard address without a register
set near_inputs [get_ports {hdr_* rst_n credit_pulse}]
set_input_delay {*}$core -max 250 $near_inputs
set_input_delay {*}$core -min 0 $near_inputs

# Lane reports and squash, from registers across the top: 200 ps at the
# source, 300 ps across the top, 362 ps inside
set far_inputs [get_ports {sts_* ctl_squash}]
set_input_delay {*}$core -max 500 $far_inputs
set_input_delay {*}$core -min 0 $far_inputs

# Flags to the lanes, requests and types to the aligner and result headers,
# all from registers: 200 ps inside, 662 ps for the top and the lanes
set register_outputs [get_ports -filter "direction == output" {ctl_* out_*}]
set_output_delay {*}$core -max 662 $register_outputs
set_output_delay {*}$core -min 0 $register_outputs

# AHB-Lite and interrupt: the top's 1.0 ns and 700 ps across the top, where
# the first layout's wires from the pins to the controller took up to 574 ps
set bus_inputs [get_ports -filter "direction == input" {ahb_h* hresetn}]
set_input_delay {*}$bus -max 1700 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set bus_outputs [get_ports -filter "direction == output" {ahb_h* irq_error}]
set_output_delay {*}$bus -max 1700 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# Scan chains: chain 0 on clk, chain 1 on hclk
set_input_delay {*}$core -max 500 [get_ports {scan_in[0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$bus -max 500 [get_ports {scan_in[1]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$bus -max 500 [get_ports {scan_out[1]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[1]}]
if {$constraint_mode eq "flow"} {
    set test_inputs [get_ports {scan_en test_mode}]
    set_input_delay {*}$core -max 500 $test_inputs
    set_input_delay {*}$core -min 0 $test_inputs
    set_input_delay {*}$bus -max 500 -add_delay $test_inputs
    set_input_delay {*}$bus -min 0 -add_delay $test_inputs
    # Scan enable and test mode change only between shift and capture, at the
    # 10 ns shift period, so the flow bounds them to that period and keeps
    # their hold checks for repair. Sign-off times them in mode shift.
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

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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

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
# Delays count from the mean clock arrival at this level's registers and give
# the time spent outside the lane, of the 861.8 ps left after the setup
# uncertainty. The same set holds in all four placements, so it is sized for
# the lane farthest from the controller and the mismatch register.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Update, from the distribution registers: 350 ps outside, 512 ps to the
# port registers. Flat timing of the first layout read up to 95 ps more than
# 250 ps on the way to the lanes farthest from the column.
set update_inputs [get_ports upd_*]
set_input_delay {*}$core -max 350 $update_inputs
set_input_delay {*}$core -min 0 $update_inputs

# Reset, from the register beside the lane: 250 ps outside
set_input_delay {*}$core -max 250 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Flags from the controller and squash from the mismatch register: 200 ps at
# the source, 300 ps across the top, 362 ps inside
set far_inputs [get_ports ctl_*]
set_input_delay {*}$core -max 500 $far_inputs
set_input_delay {*}$core -min 0 $far_inputs

# Reports, hold and drained word, all from registers: 200 ps inside, 662 ps
# for the top and the controller, where sts_hold still fans out to the issue
# and distribution registers
set register_outputs [get_ports {sts_* res_*}]
set_output_delay {*}$core -max 662 $register_outputs
set_output_delay {*}$core -min 0 $register_outputs

# Scan chains
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 560 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
if {$constraint_mode eq "flow"} {
    set test_inputs [get_ports {scan_en test_mode}]
    set_input_delay {*}$core -max 500 $test_inputs
    set_input_delay {*}$core -min 0 $test_inputs
    # Scan enable and test mode change only between shift and capture, at the
    # 10 ns shift period, so the flow bounds them to that period and keeps
    # their hold checks for repair. Sign-off times them in mode shift.
    set_max_delay 10000 -from $test_inputs
}

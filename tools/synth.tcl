# ARGUMENTS
set top ""
set out ""
set sdc ""
set libs {}
set lefs {}
set wire_rc ""
set boxes {}
set threads 8
set slvt_limit 25.0
set sources {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -top { set argv [lassign $argv top] }
        -out { set argv [lassign $argv out] }
        -sdc { set argv [lassign $argv sdc] }
        -lib { set argv [lassign $argv file]; lappend libs $file }
        -lef { set argv [lassign $argv file]; lappend lefs $file }
        -wire_rc { set argv [lassign $argv wire_rc] }
        -blackbox { set argv [lassign $argv module]; lappend boxes $module }
        -threads { set argv [lassign $argv threads] }
        -slvt_limit { set argv [lassign $argv slvt_limit] }
        -- { set sources $argv; set argv {} }
        default { error "synth.tcl: unknown word $word" }
    }
}
if {$top eq "" || $out eq "" || $sdc eq "" || ![llength $libs] || ![llength $sources]} {
    error "synth.tcl: -top, -out, -sdc, -lib and sources are required"
}
file mkdir $out
file delete -force $out/$top.v
set_thread_count $threads

# LIBRARIES
# The first Liberty file sets the units, so the standard cells (ps, fF) come
# ahead of the memories and partitions.
foreach file $libs {
    read_liberty $file
}
foreach file $lefs {
    read_lef $file
}
if {$wire_rc ne ""} {
    flow_source $wire_rc
}

# CELLS
# Plain flops must be DFFHQN or DFFLQN, whose scan twins have the same single
# inverted output, so that layout can swap them in place. Scan flops come
# from layout alone, and no clock gate is inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# DESIGN RULES
# Registers keep their names, values and polarity, so that the netlist can be
# compared with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set rtl_options [list -top $top]
foreach module $boxes {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, not from
# the clock port, so the clock tree's delay is not charged to the ports.
set_clock_latency 0 [all_clocks]

# CLOCK GATES
# Kept also where an enable turns out constant.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# VERSION TIE CELLS
# Both cells of each pair stay, the open one too, and each driven net keeps
# its name and its tie cell, so that a metal change can move a version bit to
# the other cell.
set ties [get_cells -quiet -hierarchical -filter "ref_name =~ TIE*"]
if {[llength $ties]} {
    set_dont_touch $ties
    set tie_nets [get_nets -quiet -of_objects [get_pins -quiet -of_objects $ties]]
    set_dont_touch $tie_nets
}

# SYNTHESIS
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv

# THRESHOLD VOLTAGE SHARE
# Standard cells by flavour. Memories and partitions are counted apart.
set counts [dict create R 0 L 0 SL 0]
set blocks 0
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
        dict incr counts $flavour
    } else {
        incr blocks
    }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set slvt_share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
set report [open $out/cells.txt w]
puts $report "level $top"
puts $report "cells $total"
puts $report "rvt [dict get $counts R]"
puts $report "lvt [dict get $counts L]"
puts $report "slvt [dict get $counts SL]"
puts $report [format "slvt_percent %.1f" $slvt_share]
puts $report "macros $blocks"
close $report

# A level over the limit gets no netlist.
if {$slvt_share > $slvt_limit} {
    puts [format "ERROR: SLVT is %.1f%% of the %d cells of %s, above %.1f%%" $slvt_share $total $top $slvt_limit]
    exit 1
}
write_netlist $out/$top.v

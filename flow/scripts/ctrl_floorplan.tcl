source [file join [file dirname [info script]] floorplan_util.tcl]

lassign [core_box] core_llx core_lly core_urx core_ury

# SCOREBOARD BANKS
# The scoreboard address comes straight from the hdr_ pins on the south edge,
# without a register, so both banks stand on the south edge, even bank west
# and odd bank east, with their pin edges facing each other across the logic.
set banks [instances_of fakeram_256x64]
expect_count $banks 2 "scoreboard banks"
lassign $banks west_bank east_bank
lassign [master_size $west_bank] bank_width bank_height
place_fixed $west_bank $core_llx $core_lly MY
place_fixed $east_bank [expr {$core_urx - $bank_width}] $core_lly R0

# PINS
# Headers, lane controls and lane status face the aligner and the lanes on the
# south edge between the banks. The result header and credits face the north
# band, and the AHB-Lite bus comes in on the east edge above the odd bank.
set logic_west [expr {$core_llx + $bank_width + 1.0}]
set logic_east [expr {$core_urx - $bank_width - 1.0}]

set south_pins [ports_matching {hdr_* ctl_* clk rst_n scan_en test_mode scan_in* scan_out* sts_*}]
place_pin_row $south_pins bottom $logic_west $logic_east M5

set north_pins [ports_matching {out_* credit_*}]
place_pin_row $north_pins top $logic_west $logic_east M5

set east_pins [ports_matching {hclk hresetn ahb_* irq_error}]
place_pin_row $east_pins right [expr {$core_lly + $bank_height + 2.0}] $core_ury M4

expect_all_pins_placed

# VERSION TIES
# The version byte's ties, driving and spare, are kept through tie repair,
# resizing and buffering, so that a metal-only change can move a bit's net.
set version_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(VERSION_TIES) [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    $inst setDoNotTouch 1
    incr version_ties
  }
}
if {$version_ties != 16} {
  utl::error FLW 804 "Floorplan expects 16 version ties matching $::env(VERSION_TIES), the netlist has $version_ties."
}

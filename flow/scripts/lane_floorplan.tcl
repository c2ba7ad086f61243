source [file join [file dirname [info script]] floorplan_util.tcl]

lassign [core_box] core_llx core_lly core_urx core_ury

set stack_gap 0.54 ;# between stacked macros, inside the rows' halo

# DATA BANKS
# The even bank stands on the west edge and the odd bank on the east edge, both
# from the south edge up, so their pin edges face each other across the logic
# column and the slot read at P1 sits next to the port registers.
set data_banks [instances_of fakeram_256x128]
expect_count $data_banks 2 "slot data banks"
lassign $data_banks west_bank east_bank
lassign [master_size $west_bank] bank_width bank_height
place_fixed $west_bank $core_llx $core_lly MY
place_fixed $east_bank [expr {$core_urx - $bank_width}] $core_lly R0

# RESIDUE SRAMS
# Each residue SRAM stands on its data bank against the outer edge, and is
# paired with it by the address and enable nets that they share.
set residue_srams [instances_of fakeram7_256x32]
expect_count $residue_srams 2 "residue SRAMs"
lassign $residue_srams west_residue east_residue
if {[shared_nets $west_bank $east_residue] > [shared_nets $west_bank $west_residue]} {
  lassign [list $east_residue $west_residue] west_residue east_residue
}
lassign [master_size $west_residue] residue_width residue_height
set residue_y [expr {$core_lly + $bank_height + $stack_gap}]
place_fixed $west_residue $core_llx $residue_y MY
place_fixed $east_residue [expr {$core_urx - $residue_width}] $residue_y R0

# RETAIN REGISTER FILES
# In name order the files hold the low and high halves of A, then of B, then
# the header. The two halves of A stand on the residue SRAMs against the outer
# edges, and the two halves of B face them, so each half of the logic has both
# of its operand files on one channel above it. The header stands in the
# middle. No macro stands in the logic column, so the bank data crosses
# between the halves at any height, and the drained word passes over the row
# on M5 to the res_ pins.
set retain_files [instances_of fakeregfile_64x64]
expect_count $retain_files 5 "retain register files"
lassign $retain_files low_a high_a low_b high_b header
lassign [master_size $low_a] file_width file_height
set file_y [expr {$residue_y + $residue_height + $stack_gap}]
place_fixed $low_a $core_llx $file_y MY
place_fixed $high_a [expr {$core_urx - $file_width}] $file_y R0

# Channels and heights
# Every net of a file leaves its channel at the south end. With four equal
# channels of 9 um the global route overflowed at the south ends of the two
# operand channels, which two pin edges face, so these take the width of the
# channel behind the header, which faces none. The B files stand 7 um higher,
# so the read data at the foot of the A files and of the header leaves under
# them, and the strip of 2 um above them keeps the north band joined. The
# operand channels stay under the 12 um that a channel without logic may have.
set operand_channel 11.88
set quiet_channel 1.296
set north_gap 2.0
set row_west [microns [[$low_a getBBox] xMax]]
set row_east [microns [[$high_a getBBox] xMin]]
set high_b_x [expr {$row_east - $operand_channel - $file_width}]
set raised_y [expr {$core_ury - $north_gap - $file_height}]
place_fixed $low_b [expr {$row_west + $operand_channel}] $raised_y R0
place_fixed $header [expr {$high_b_x - $quiet_channel - $file_width}] $file_y R0
place_fixed $high_b $high_b_x $raised_y MY

# Data pin stretch of the channels
# Logic placed beside the data pins adds nets across the foot of its channel,
# so global placement keeps it out of the stretch of each channel where the
# read data, write data and addresses leave the files. The blockages are
# soft, since the placement check failed the row end caps under hard or
# partial ones.
set data_pin_span 18.144
foreach {west east} [list $low_a $low_b $low_b $header $high_b $high_a] {
  set channel_west [microns [[$west getBBox] xMax]]
  set channel_east [microns [[$east getBBox] xMin]]
  create_blockage -region [list $channel_west $file_y $channel_east [expr {$file_y + $data_pin_span}]] -soft
}

# PINS
# Ports enter between the two bank pin edges. The operand bits alternate
# between streams, low half west and high half east, around the controls and
# the clock, so each adder bit has both operands straight below it.
set logic_west [expr {$core_llx + $bank_width + 1.0}]
set logic_east [expr {$core_urx - $bank_width - 1.0}]

set operand_a [ports_matching {upd_a*}]
set operand_b [ports_matching {upd_b*}]
set half [expr {[llength $operand_a] / 2}]
set south_pins [interleave [lrange $operand_a 0 [expr {$half - 1}]] [lrange $operand_b 0 [expr {$half - 1}]]]
lappend south_pins {*}[ports_matching {upd_valid upd_drain upd_seq* upd_slot* upd_type* upd_use* ctl_*}]
lappend south_pins {*}[ports_matching {clk rst_n scan_en test_mode scan_in* scan_out*}]
lappend south_pins {*}[ports_matching {sts_*}]
lappend south_pins {*}[interleave [lrange $operand_a $half end] [lrange $operand_b $half end]]
place_pin_row $south_pins bottom $logic_west $logic_east M5

set result_data [ports_matching {res_data*}]
set half [expr {[llength $result_data] / 2}]
set north_pins [lrange $result_data 0 [expr {$half - 1}]]
lappend north_pins {*}[ports_matching {res_valid res_poison}]
lappend north_pins {*}[lrange $result_data $half end]
place_pin_row $north_pins top $logic_west $logic_east M5

expect_all_pins_placed

// Arrival bitmaps of the slot words, with admission and the flags sent to the lanes.
module cre_ctrl_scoreboard
  import cre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // ISSUED OPERATION
  input  logic                  hdr_valid,
  input  logic                  hdr_drain,
  input  logic                  hdr_clear,
  input  logic [SEQ_BITS-1:0]   hdr_seq,
  input  logic [SLOT_BITS-1:0]  hdr_slot,
  input  logic [GROUP_BITS-1:0] hdr_group,
  input  logic [1:0]            hdr_use,
  input  logic [CHILD_BITS-1:0] hdr_child0,
  input  logic [CHILD_BITS-1:0] hdr_child1,
  input  logic [1:0]            hdr_epoch,

  // GROUP TABLE SEEN BY THE ISSUED OPERATION
  input  logic                  lookup_open,
  input  logic                  lookup_epoch,
  input  logic                  lookup_length_ok,
  input  logic [63:0]           lookup_mask,

  // ERROR INJECTION FOR THE ISSUED UPDATE
  input  logic                  inject_active,
  input  logic [1:0]            inject_lane,
  input  logic                  inject_store,
  input  logic                  inject_persist,

  // HEADER STAGE
  output logic                  header_update,
  output logic [SEQ_BITS-1:0]   header_seq,
  output logic [GROUP_BITS-1:0] header_group,
  output logic                  header_member,           // an operand belongs to the open round

  // ADMISSION RESULTS
  output logic                  complete_valid,
  output logic [GROUP_BITS-1:0] complete_group,
  output logic [1:0]            drop_closed_count,
  output logic [1:0]            drop_length_count,
  output logic [1:0]            drop_mask_count,
  output logic [1:0]            drop_duplicate_count,

  // LANE FLAGS
  output logic                  ctl_valid,
  output logic [SEQ_BITS-1:0]   ctl_seq,
  output logic                  ctl_first,
  output logic [1:0]            ctl_drop,
  output logic [LANES-1:0]      ctl_inject_predict,
  output logic [LANES-1:0]      ctl_inject_store,
  output logic                  ctl_inject_persist,
  output logic                  ctl_ready,
  output logic                  ready_for_bus
);

  localparam int CHILDREN = 1 << CHILD_BITS;
  localparam int DEPTH = RW_DISTANCE - 1;      // admission register to write register
  localparam int LAST = DEPTH - 1;

  // An even distance would make aligned traffic meet the bank rule in every
  // cycle, so the package value must stay odd.
  initial assert (RW_DISTANCE % 2 == 1);

  if (RW_DISTANCE % 2 == 0) begin : g_even_distance
    $fatal(1, "RW_DISTANCE is even, and it must be odd");
  end

  // HEADER STAGE
  logic                  header_valid;
  logic [SLOT_BITS-1:0]  header_slot;
  logic [CHILD_BITS-1:0] header_child0;
  logic [CHILD_BITS-1:0] header_child1;
  logic [1:0]            header_base;               // present, group open, word in length
  logic [1:0]            header_closed;
  logic [1:0]            header_length;
  logic [63:0]           header_mask;
  logic [DEPTH-1:0]      header_forward;            // youngest in-flight write to the same slot
  logic                  header_read_even;
  logic                  header_read_odd;
  logic [LANES-1:0]      header_inject_predict;
  logic [LANES-1:0]      header_inject_store;
  logic                  header_inject_persist;

  // WRITE PIPELINE
  logic [DEPTH-1:0]                 stage_valid;
  logic [DEPTH-1:0][SLOT_BITS-1:0]  stage_slot;
  logic [DEPTH-1:0][CHILDREN-1:0]   stage_bitmap;

  // SWEEP AND BANKS
  logic                  sweep_active;
  logic [7:0]            sweep_address;
  logic                  write_even;
  logic                  write_odd;
  logic [7:0]            write_address;
  logic [63:0]           write_data;
  logic [63:0]           even_read_data;
  logic [63:0]           odd_read_data;

  // FORWARDING SELECT
  logic [DEPTH-1:0]                 match;
  logic [DEPTH-1:0][SLOT_BITS-1:0]  ahead_slot;
  logic [DEPTH-1:0]                 ahead_valid;
  logic [DEPTH-1:0]                 forward_next;
  logic                             forward_found;

  assign ahead_valid = {stage_valid[DEPTH-2:0], header_valid};
  assign ahead_slot = {stage_slot[DEPTH-2:0], header_slot};

  always_comb begin
    forward_found = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      match[i] = ahead_valid[i] && ahead_slot[i] == hdr_slot;
      forward_next[i] = match[i] & ~forward_found;
      forward_found = forward_found | match[i];
    end
  end

  // HEADER REGISTER
  // An operand whose flit took another epoch at the pins belongs to a round
  // that has ended, so it counts as sent to a closed group.
  logic       issue_update;
  logic [1:0] present;
  logic [1:0] round_open;

  assign issue_update = hdr_valid & ~hdr_drain & ~hdr_clear;
  assign present = hdr_use & {2{issue_update}};
  assign round_open = {2{lookup_open}} & ~(hdr_epoch ^ {2{lookup_epoch}});

  always_ff @(posedge clk)
    if (!rst_n) begin
      header_valid <= 1'b0;
      header_update <= 1'b0;
    end
    else begin
      header_valid <= hdr_valid;
      header_update <= issue_update;
    end

  always_ff @(posedge clk) begin
    header_seq <= hdr_seq;
    header_slot <= hdr_slot;
    header_group <= hdr_group;
    header_member <= |(present & round_open);
    header_child0 <= hdr_child0;
    header_child1 <= hdr_child1;
    header_base <= present & round_open & {2{lookup_length_ok}};
    header_closed <= present & ~round_open;
    header_length <= present & round_open & {2{~lookup_length_ok}};
    header_mask <= lookup_mask;
    header_forward <= forward_next;
    header_read_even <= ~forward_found & ~hdr_slot[0];
    header_read_odd <= ~forward_found & hdr_slot[0];
  end

  always_ff @(posedge clk)
    for (int lane = 0; lane < LANES; lane++) begin
      header_inject_predict[lane] <= issue_update & inject_active & ~inject_store & inject_lane == 2'(lane);
      header_inject_store[lane] <= issue_update & inject_active & inject_store & inject_lane == 2'(lane);
    end

  always_ff @(posedge clk)
    header_inject_persist <= issue_update & inject_active & inject_persist;

  // ADMISSION
  // The SRAM word arrives late in this cycle, so every select and every group
  // decision comes from the header stage. The mask test of the children runs
  // beside the SRAM read.
  logic [63:0] old_bitmap;
  logic [63:0] new_bitmap;
  logic [63:0] admit_bits;
  logic [1:0]  in_mask;
  logic [1:0]  candidate;
  logic [1:0]  duplicate;
  logic [1:0]  admit;
  logic        first;
  logic        complete;

  assign in_mask[0] = header_mask[header_child0];
  assign in_mask[1] = header_mask[header_child1];
  assign candidate = header_base & in_mask;

  always_comb begin
    old_bitmap = ({64{header_read_even}} & even_read_data) | ({64{header_read_odd}} & odd_read_data);
    for (int i = 0; i < DEPTH; i++)
      old_bitmap = old_bitmap | ({64{header_forward[i]}} & stage_bitmap[i]);
  end

  assign duplicate[0] = old_bitmap[header_child0];
  assign duplicate[1] = old_bitmap[header_child1];
  assign admit = candidate & ~duplicate;
  assign first = ~|old_bitmap;

  // A duplicate's bit is already set, so the candidates alone form the new bitmap.
  assign admit_bits = ({64{candidate[0]}} & (64'd1 << header_child0)) | ({64{candidate[1]}} & (64'd1 << header_child1));
  assign new_bitmap = ({64{header_update}} & old_bitmap) | admit_bits;
  assign complete = header_update & (&(new_bitmap | ~header_mask)) & ~(&(old_bitmap | ~header_mask));

  // ADMISSION REGISTER
  logic                  admitted_update;
  logic [SEQ_BITS-1:0]   admitted_seq;
  logic                  admitted_first;
  logic [1:0]            admitted_drop;
  logic [1:0]            admitted_closed;
  logic [1:0]            admitted_length;
  logic [1:0]            admitted_outside;
  logic [1:0]            admitted_duplicate;
  logic [LANES-1:0]      admitted_inject_predict;
  logic [LANES-1:0]      admitted_inject_store;
  logic                  admitted_inject_persist;

  always_ff @(posedge clk)
    if (!rst_n) begin
      admitted_update <= 1'b0;
      complete_valid <= 1'b0;
    end
    else begin
      admitted_update <= header_update;
      complete_valid <= complete;
    end

  always_ff @(posedge clk) begin
    admitted_seq <= header_seq;
    admitted_first <= first;
    admitted_drop <= ~admit;
    admitted_closed <= header_closed;
    admitted_length <= header_length;
    admitted_outside <= header_base & ~in_mask;
    admitted_duplicate <= candidate & duplicate;
    admitted_inject_predict <= header_inject_predict;
    admitted_inject_store <= header_inject_store;
    admitted_inject_persist <= header_inject_persist;
    complete_group <= header_group;
  end

  // WRITE PIPELINE
  always_ff @(posedge clk)
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[DEPTH-2:0], header_valid};

  always_ff @(posedge clk) begin
    stage_slot <= {stage_slot[DEPTH-2:0], header_slot};
    stage_bitmap <= {stage_bitmap[DEPTH-2:0], new_bitmap};
  end

  // FLAG REGISTER
  always_ff @(posedge clk)
    if (!rst_n) begin
      ctl_valid <= 1'b0;
      ctl_seq <= '0;
      ctl_first <= 1'b0;
      ctl_drop <= '0;
      ctl_inject_predict <= '0;
      ctl_inject_store <= '0;
      ctl_inject_persist <= 1'b0;
      drop_closed_count <= '0;
      drop_length_count <= '0;
      drop_mask_count <= '0;
      drop_duplicate_count <= '0;
    end
    else begin
      ctl_valid <= admitted_update;
      ctl_seq <= admitted_seq & {SEQ_BITS{admitted_update}};
      ctl_first <= admitted_first & admitted_update;
      ctl_drop <= admitted_drop & {2{admitted_update}};
      ctl_inject_predict <= admitted_inject_predict;
      ctl_inject_store <= admitted_inject_store;
      ctl_inject_persist <= admitted_inject_persist;
      drop_closed_count <= 2'(admitted_closed[0]) + 2'(admitted_closed[1]);
      drop_length_count <= 2'(admitted_length[0]) + 2'(admitted_length[1]);
      drop_mask_count <= 2'(admitted_outside[0]) + 2'(admitted_outside[1]);
      drop_duplicate_count <= 2'(admitted_duplicate[0]) + 2'(admitted_duplicate[1]);
    end

  // SWEEP
  always_ff @(posedge clk)
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
      ctl_ready <= 1'b0;
    end
    else if (sweep_active) begin
      sweep_address <= sweep_address + 8'd1;
      sweep_active <= ~&sweep_address;
      ctl_ready <= &sweep_address;
    end

  // The bus side learns of readiness 16 cycles before the sweep ends, more
  // than its synchronizer takes, so an access made once ctl_ready is high is
  // never refused. An access in those last cycles waits for the link instead.
  localparam int READY_MARGIN = 16;

  always_ff @(posedge clk)
    if (!rst_n)
      ready_for_bus <= 1'b0;
    else if (sweep_active && sweep_address == 8'(255 - READY_MARGIN))
      ready_for_bus <= 1'b1;

  // BANK PORTS
  // The read address comes straight from the header port, so only one mux
  // stands between the port and each bank.
  assign write_even = sweep_active | (stage_valid[LAST] & ~stage_slot[LAST][0]);
  assign write_odd = sweep_active | (stage_valid[LAST] & stage_slot[LAST][0]);
  assign write_address = sweep_active ? sweep_address : stage_slot[LAST][SLOT_BITS-1:1];
  assign write_data = sweep_active ? '0 : stage_bitmap[LAST];

  cre_sram_256x64 u_bank_even (
    .clk        (clk),
    .enable     (write_even | (hdr_valid & ~hdr_slot[0])),
    .write      (write_even),
    .address    (write_even ? write_address : hdr_slot[SLOT_BITS-1:1]),
    .write_data (write_data),
    .read_data  (even_read_data)
  );

  cre_sram_256x64 u_bank_odd (
    .clk        (clk),
    .enable     (write_odd | (hdr_valid & hdr_slot[0])),
    .write      (write_odd),
    .address    (write_odd ? write_address : hdr_slot[SLOT_BITS-1:1]),
    .write_data (write_data),
    .read_data  (odd_read_data)
  );

  // CHECKS
  // Flops start at any value, and the reset registers ahead of this block
  // can pass a few cycles of reset from their own start values. The checks
  // wait for a first reset of eight cycles, longer than that pipeline.
  int unsigned reset_length = 0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (rst_n) begin
      reset_length <= 0;
    end
    else begin
      reset_length <= reset_length + 1;
      if (reset_length >= 7)
        checks_armed <= 1'b1;
    end

  // The aligner never issues a read into a bank that is being written, and
  // never pairs two flits of one child.
  always_ff @(posedge clk)
    if (checks_armed && rst_n && hdr_valid)
      assert (ctl_ready && !(hdr_slot[0] ? write_odd : write_even));

  always_ff @(posedge clk)
    if (checks_armed && rst_n && issue_update && &hdr_use)
      assert (hdr_child0 != hdr_child1);

endmodule

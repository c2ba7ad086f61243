// Lane partition, which adds two operand slices into the stored partial sums and checks every sum by its residues.
module cre_lane
  import cre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // SCAN
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [2:0]           scan_in,
  output logic [2:0]           scan_out,

  // UPDATE FROM THE TOP
  input  logic                 upd_valid,
  input  logic                 upd_drain,
  input  logic [SEQ_BITS-1:0]  upd_seq,
  input  logic [SLOT_BITS-1:0] upd_slot,
  input  logic [1:0]           upd_type,
  input  logic [1:0]           upd_use,
  input  logic [LANE_BITS-1:0] upd_a,
  input  logic [LANE_BITS-1:0] upd_b,

  // FLAGS AND VERDICT
  input  logic                 ctl_valid,
  input  logic [SEQ_BITS-1:0]  ctl_seq,
  input  logic                 ctl_first,
  input  logic [1:0]           ctl_drop,
  input  logic                 ctl_inject_predict,
  input  logic                 ctl_inject_store,
  input  logic                 ctl_inject_persist,
  input  logic                 ctl_squash,

  // STATUS
  output logic                 sts_mismatch,
  output logic                 sts_hold,
  output logic                 sts_wvalid,
  output logic [SEQ_BITS-1:0]  sts_wseq,
  output logic                 sts_overflow,
  output logic                 sts_poison,
  output logic                 sts_uncorrectable,

  // DRAINED WORD
  output logic                 res_valid,
  output logic [LANE_BITS-1:0] res_data,
  output logic                 res_poison
);

  // READ-TO-WRITE DISTANCE
  // The stages below read a slot bank at P1 and write it at P8. Another odd
  // distance needs more stages here, and an even one breaks the bank rule.
  initial begin
    assert (RW_DISTANCE % 2 == 1)
      else $error("RW_DISTANCE is %0d, and it must be odd", RW_DISTANCE);
  end

  if (RW_DISTANCE % 2 == 0) begin : g_even_distance
    $fatal(1, "RW_DISTANCE is even, and it must be odd");
  end

  if (RW_DISTANCE % 2 == 1 && RW_DISTANCE != 7) begin : g_distance
    $fatal(1, "cre_lane has stages for a read-to-write distance of 7 only");
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  localparam logic [31:0] STORE_FAULT = 32'h0505_0505;  // lowest bit of both residues of every chunk

  // P0 PORT REGISTERS
  logic                 p0_valid;
  logic                 p0_drain;
  logic [SEQ_BITS-1:0]  p0_seq;
  logic [SLOT_BITS-1:0] p0_slot;
  logic [1:0]           p0_type;
  logic [1:0]           p0_use;
  logic [LANE_BITS-1:0] p0_a;
  logic [LANE_BITS-1:0] p0_b;
  logic                 p0_load;
  logic                 p0_clk;

  assign p0_load = upd_valid & ~sts_hold;

  cre_clock_gate u_p0_gate (
    .clk         (clk),
    .enable      (p0_load),
    .test_enable (scan_en),
    .gated_clk   (p0_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
    end
    else if (!sts_hold) begin
      p0_valid <= upd_valid;
    end
  end

  always_ff @(posedge p0_clk) begin
    p0_drain <= upd_drain;
    p0_seq <= upd_seq;
    p0_slot <= upd_slot;
    p0_type <= upd_type;
    p0_use <= upd_use;
    p0_a <= upd_a;
    p0_b <= upd_b;
  end

  // P1 SLOT READ, OPERAND RETAIN, OPERAND RESIDUES
  // An operation leaves P0 unless held. During a replay P0 holds, and the
  // updates read back from the retain buffer enter P1 instead.
  logic                 fresh;
  logic                 fresh_update;
  logic                 return_valid;
  logic [SEQ_BITS-1:0]  return_seq;
  logic                 p1_enter;

  assign fresh = p0_valid & ~sts_hold;
  assign fresh_update = fresh & ~p0_drain;
  assign p1_enter = fresh | return_valid;

  // OPERAND RESIDUES
  logic [47:0] fresh_residue;

  for (genvar chunk = 0; chunk < 4; chunk++) begin : g_operand_residue
    cre_lane_residue u_residue_a (
      .value   (p0_a[32*chunk +: 32]),
      .residue (fresh_residue[6*chunk +: 6])
    );

    cre_lane_residue u_residue_b (
      .value   (p0_b[32*chunk +: 32]),
      .residue (fresh_residue[24+6*chunk +: 6])
    );
  end

  // RETAIN BUFFER
  logic                 p1_update;
  logic                 p1_replay;
  logic [SEQ_BITS-1:0]  p1_seq;
  logic [SLOT_BITS-1:0] p1_slot;
  logic [1:0]           p1_type;
  logic [1:0]           p1_use;
  logic [47:0]          p1_residue;
  logic                 retain_read;
  logic [SEQ_BITS-1:0]  retain_seq;
  logic [LANE_BITS-1:0] retain_a;
  logic [LANE_BITS-1:0] retain_b;
  logic [47:0]          retain_residue;
  logic [SLOT_BITS-1:0] retain_slot;
  logic [1:0]           retain_type;
  logic [1:0]           retain_use;
  logic                 retain_bad;

  cre_lane_retain u_retain (
    .clk            (clk),
    .operand_write  (fresh_update),
    .operand_seq    (p0_seq),
    .operand_a      (p0_a),
    .operand_b      (p0_b),
    .header_write   (p1_update & ~p1_replay),
    .header_seq     (p1_seq),
    .header_residue (p1_residue),
    .header_slot    (p1_slot),
    .header_type    (p1_type),
    .header_use     (p1_use),
    .read_enable    (retain_read),
    .read_seq       (retain_seq),
    .read_a         (retain_a),
    .read_b         (retain_b),
    .read_residue   (retain_residue),
    .read_slot      (retain_slot),
    .read_type      (retain_type),
    .read_use       (retain_use),
    .read_bad       (retain_bad)
  );

  // ENTERING OPERATION
  logic [SLOT_BITS-1:0] enter_slot;

  assign enter_slot = return_valid ? retain_slot : p0_slot;

  // SLOT BANKS
  logic [1:0]           bank_read;
  logic [1:0]           bank_write;
  logic [7:0]           write_address;
  logic [LANE_BITS-1:0] write_data;
  logic [31:0]          write_code;
  logic [LANE_BITS-1:0] bank_data [2];
  logic [31:0]          bank_code [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_read[bank] = p1_enter & (enter_slot[0] == 1'(bank));

    cre_lane_bank u_bank (
      .clk           (clk),
      .read_enable   (bank_read[bank]),
      .read_address  (enter_slot[8:1]),
      .write_enable  (bank_write[bank]),
      .write_address (write_address),
      .write_data    (write_data),
      .write_code    (write_code),
      .read_data     (bank_data[bank]),
      .read_code     (bank_code[bank])
    );
  end

  // P1 REGISTERS
  logic                 p1_drain;
  logic [LANE_BITS-1:0] p1_a;
  logic [LANE_BITS-1:0] p1_b;
  logic                 p1_bad;
  logic                 p1_clk;

  cre_clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (p1_enter),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_update <= 1'b0;
      p1_drain <= 1'b0;
      p1_replay <= 1'b0;
    end
    else begin
      p1_update <= fresh_update | return_valid;
      p1_drain <= fresh & p0_drain;
      p1_replay <= return_valid;
    end
  end

  always_ff @(posedge p1_clk) begin
    p1_seq <= return_valid ? return_seq : p0_seq;
    p1_slot <= enter_slot;
    p1_type <= return_valid ? retain_type : p0_type;
    p1_use <= return_valid ? retain_use : p0_use;
    p1_a <= return_valid ? retain_a : p0_a;
    p1_b <= return_valid ? retain_b : p0_b;
    p1_residue <= return_valid ? retain_residue : fresh_residue;
    p1_bad <= return_valid & retain_bad;
  end

  // P2 PARTIAL REGISTER, FLAGS, FORWARDING CHOICE
  logic squash;

  // PRE-ADD
  // A + B is formed in P1 from its registers and keeps the sign of the exact
  // sum in one extra bit per element.
  logic [LANE_BITS-1:0] pre_sum;
  logic [3:0]           pre_carry;
  logic [3:0]           pre_extra;

  cre_lane_add u_pre_add (
    .left  (p1_a),
    .right (p1_b),
    .wide  (p1_type == TYPE_INT64),
    .sum   (pre_sum),
    .carry (pre_carry)
  );

  for (genvar chunk = 0; chunk < 4; chunk++) begin : g_pre_extra
    assign pre_extra[chunk] = p1_a[32*chunk+31] ^ p1_b[32*chunk+31] ^ pre_carry[chunk];
  end

  // FLAGS BY SEQUENCE NUMBER
  logic [5:0]          flags;
  logic                mismatched;
  logic                first_mismatch;
  logic [SEQ_BITS-1:0] p4_seq;

  cre_lane_flags u_flags (
    .clk             (clk),
    .rst_n           (rst_n),
    .ctl_valid       (ctl_valid),
    .ctl_seq         (ctl_seq),
    .ctl_flags       ({ctl_inject_persist, ctl_inject_store, ctl_inject_predict, ctl_drop, ctl_first}),
    .read_seq        (p1_seq),
    .read_flags      (flags),
    .read_mismatched (mismatched),
    .mark_valid      (first_mismatch),
    .mark_seq        (p4_seq),
    .clear_valid     (fresh_update),
    .clear_seq       (p0_seq)
  );

  logic       flag_first;
  logic [1:0] flag_drop;
  logic       flag_predict;
  logic       flag_store;
  logic       flag_persist;
  logic       take_a;
  logic       take_b;

  assign flag_first = flags[0];
  assign flag_drop = flags[2:1];
  assign flag_predict = flags[3];
  assign flag_store = flags[4];
  assign flag_persist = flags[5];
  assign take_a = p1_use[0] & ~flag_drop[0];
  assign take_b = p1_use[1] & ~flag_drop[1];

  // FORWARDING CHOICE
  // An update read its bank at P1, before the sums of the six operations
  // ahead of it were written. The youngest of them with the same slot gives
  // the partial instead. The one now in P2 will sit in the P3 register when
  // this update adds, which is the one-cycle loop. For all other sources the
  // partial is chosen here and registered, so the loop sees a two-way mux.
  logic                 p2_update;
  logic                 p3_update;
  logic                 p4_update;
  logic                 p5_update;
  logic                 p6_update;
  logic                 p7_update;
  logic [SLOT_BITS-1:0] p2_slot;
  logic [SLOT_BITS-1:0] p3_slot;
  logic [SLOT_BITS-1:0] p4_slot;
  logic [SLOT_BITS-1:0] p5_slot;
  logic [SLOT_BITS-1:0] p6_slot;
  logic [SLOT_BITS-1:0] p7_slot;
  logic [LANE_BITS-1:0] p3_sum;
  logic [LANE_BITS-1:0] p4_sum;
  logic [LANE_BITS-1:0] p5_sum;
  logic [LANE_BITS-1:0] p6_sum;
  logic [LANE_BITS-1:0] p7_sum;
  logic [23:0]          p4_residue;
  logic [31:0]          p5_code;
  logic [31:0]          p6_code;
  logic [31:0]          p7_code;

  logic                 hit_loop;
  logic                 hit_near;
  logic [7:4]           hit_far;
  logic                 hit_other;
  logic [LANE_BITS-1:0] bank_partial;
  logic [31:0]          bank_partial_code;
  logic [LANE_BITS-1:0] other_partial;
  logic [23:0]          far_residue;

  assign hit_loop = p2_update & (p2_slot == p1_slot);
  assign hit_near = p3_update & (p3_slot == p1_slot);
  assign hit_far[4] = p4_update & (p4_slot == p1_slot);
  assign hit_far[5] = p5_update & (p5_slot == p1_slot);
  assign hit_far[6] = p6_update & (p6_slot == p1_slot);
  assign hit_far[7] = p7_update & (p7_slot == p1_slot);
  assign hit_other = hit_near | (|hit_far);

  assign bank_partial = bank_data[p1_slot[0]];
  assign bank_partial_code = bank_code[p1_slot[0]];

  always_comb begin
    if (hit_near) begin
      other_partial = p3_sum;
    end
    else if (hit_far[4]) begin
      other_partial = p4_sum;
    end
    else if (hit_far[5]) begin
      other_partial = p5_sum;
    end
    else if (hit_far[6]) begin
      other_partial = p6_sum;
    end
    else if (hit_far[7]) begin
      other_partial = p7_sum;
    end
    else begin
      other_partial = bank_partial;
    end
  end

  // The residues of the update now in P3 are formed in this cycle, so P3
  // takes them from P4 in the next one.
  always_comb begin
    if (hit_far[4]) begin
      far_residue = p4_residue;
    end
    else if (hit_far[5]) begin
      far_residue = {p5_code[29:24], p5_code[21:16], p5_code[13:8], p5_code[5:0]};
    end
    else if (hit_far[6]) begin
      far_residue = {p6_code[29:24], p6_code[21:16], p6_code[13:8], p6_code[5:0]};
    end
    else begin
      far_residue = {p7_code[29:24], p7_code[21:16], p7_code[13:8], p7_code[5:0]};
    end
  end

  // A sum that will be written as a bad word is bad when forwarded too. One
  // taken from P5 to P7 says so here. One taken from P2 to P4 says so when
  // this update reaches P4, since only then is the other update's check
  // registered.
  logic p5_bad_word;
  logic p6_bad_word;
  logic p7_bad_word;
  logic far_bad_word;

  assign far_bad_word = hit_far[5] ? p5_bad_word : hit_far[6] ? p6_bad_word : hit_far[7] & p7_bad_word;

  // P2 REGISTERS
  // Selects of the 128-bit muxes of P3 are kept once for each chunk, to
  // limit their fanout in the loop.
  logic                 p2_drain;
  logic                 p2_replay;
  logic [SEQ_BITS-1:0]  p2_seq;
  logic [1:0]           p2_type;
  logic [LANE_BITS-1:0] p2_a;
  logic [LANE_BITS-1:0] p2_b;
  logic [LANE_BITS-1:0] p2_sum;
  logic [3:0]           p2_extra;
  logic [47:0]          p2_residue;
  logic [LANE_BITS-1:0] p2_partial;
  logic [31:0]          p2_partial_code;
  logic [LANE_BITS-1:0] p2_other;
  logic [23:0]          p2_far_residue;
  logic [3:0]           p2_take_both;
  logic [3:0]           p2_take_a;
  logic [3:0]           p2_take_b;
  logic [3:0]           p2_from_loop;
  logic [3:0]           p2_from_other;
  logic                 p2_from_near;
  logic                 p2_from_far;
  logic                 p2_from_bank;
  logic                 p2_from_far4;
  logic                 p2_far_bad_word;
  logic                 p2_predict;
  logic                 p2_store;
  logic                 p2_mismatched;
  logic                 p2_bad;
  logic                 p2_clk;

  cre_clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (p1_update | p1_drain),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_update <= 1'b0;
      p2_drain <= 1'b0;
      p2_replay <= 1'b0;
    end
    else begin
      p2_update <= p1_update & ~squash;
      p2_drain <= p1_drain;
      p2_replay <= p1_replay & ~squash;
    end
  end

  always_ff @(posedge p2_clk) begin
    p2_seq <= p1_seq;
    p2_slot <= p1_slot;
    p2_type <= p1_type;
    p2_a <= p1_a;
    p2_b <= p1_b;
    p2_sum <= pre_sum;
    p2_extra <= pre_extra;
    p2_residue <= p1_residue;
    p2_partial <= bank_partial;
    p2_partial_code <= bank_partial_code;
    p2_other <= other_partial;
    p2_far_residue <= far_residue;
    p2_take_both <= {4{take_a & take_b}};
    p2_take_a <= {4{take_a & ~take_b}};
    p2_take_b <= {4{~take_a & take_b}};
    p2_from_loop <= {4{~flag_first & hit_loop}};
    p2_from_other <= {4{~flag_first & ~hit_loop}};
    p2_from_near <= ~flag_first & ~hit_loop & hit_near;
    p2_from_far <= ~flag_first & ~hit_loop & ~hit_near & (|hit_far);
    p2_from_bank <= ~flag_first & ~hit_loop & ~hit_other;
    p2_from_far4 <= ~flag_first & ~hit_loop & ~hit_near & hit_far[4];
    p2_far_bad_word <= ~flag_first & ~hit_loop & ~hit_near & ~hit_far[4] & far_bad_word;
    p2_predict <= flag_predict & (flag_persist | ~mismatched);
    p2_store <= flag_store;
    p2_mismatched <= mismatched;
    p2_bad <= p1_bad;
  end

  // P3 ADD WITH FORWARDING, STORED-WORD CHECK, DRAIN OUTPUT
  logic [LANE_BITS-1:0] operand;
  logic [LANE_BITS-1:0] partial;
  logic [LANE_BITS-1:0] loop_sum;
  logic [3:0]           loop_carry;

  // OPERAND SUM AND PARTIAL
  for (genvar chunk = 0; chunk < 4; chunk++) begin : g_select
    assign operand[32*chunk +: 32] = ({32{p2_take_both[chunk]}} & p2_sum[32*chunk +: 32])
                                   | ({32{p2_take_a[chunk]}} & p2_a[32*chunk +: 32])
                                   | ({32{p2_take_b[chunk]}} & p2_b[32*chunk +: 32]);
    assign partial[32*chunk +: 32] = ({32{p2_from_loop[chunk]}} & p3_sum[32*chunk +: 32])
                                   | ({32{p2_from_other[chunk]}} & p2_other[32*chunk +: 32]);
  end

  // FORWARDING LOOP
  cre_lane_add u_loop_add (
    .left  (partial),
    .right (operand),
    .wide  (p2_type == TYPE_INT64),
    .sum   (loop_sum),
    .carry (loop_carry)
  );

  // STORED-WORD CHECK
  logic [23:0] bank_residue;
  logic        bank_fail;

  cre_lane_check u_bank_check (
    .data    (p2_partial),
    .stored  (p2_partial_code),
    .residue (bank_residue),
    .fail    (bank_fail)
  );

  // RESIDUES OF THE PARTIAL AND THE OPERAND SUM
  // The residues of a partial from the loop are not formed yet, so P4 takes
  // them from its own register.
  logic [23:0] partial_residue;
  logic [23:0] operand_residue;
  logic [3:0]  operand_extra;
  logic [3:0]  partial_sign;
  logic [3:0]  p2_top;

  assign partial_residue = ({24{p2_from_near}} & p4_residue)
                         | ({24{p2_from_far}} & p2_far_residue)
                         | ({24{p2_from_bank}} & bank_residue);

  for (genvar chunk = 0; chunk < 4; chunk++) begin : g_operand_sum
    logic pre_wrap;

    // A chunk is the top of its element unless it is the low half of an INT64.
    assign p2_top[chunk] = (p2_type != TYPE_INT64) | (chunk % 2 == 1);
    assign pre_wrap = p2_top[chunk] & p2_take_both[0]
                    & (p2_extra[chunk] ^ p2_a[32*chunk+31] ^ p2_b[32*chunk+31]);

    cre_lane_residue_add u_operand_residue (
      .left    ({6{p2_take_both[0] | p2_take_a[0]}} & p2_residue[6*chunk +: 6]),
      .right   ({6{p2_take_both[0] | p2_take_b[0]}} & p2_residue[24+6*chunk +: 6]),
      .wrap    (pre_wrap),
      .residue (operand_residue[6*chunk +: 6])
    );

    assign operand_extra[chunk] = (p2_take_both[0] & p2_extra[chunk])
                                | (p2_take_a[0] & p2_a[32*chunk+31])
                                | (p2_take_b[0] & p2_b[32*chunk+31]);
    assign partial_sign[chunk] = partial[32*chunk+31];
  end

  // P3 REGISTERS
  logic                 p3_replay;
  logic [SEQ_BITS-1:0]  p3_seq;
  logic [1:0]           p3_type;
  logic [3:0]           p3_carry;
  logic [3:0]           p3_partial_sign;
  logic [3:0]           p3_operand_extra;
  logic [23:0]          p3_operand_residue;
  logic [23:0]          p3_partial_residue;
  logic                 p3_from_loop;
  logic                 p3_from_near;
  logic                 p3_from_far4;
  logic                 p3_far_bad_word;
  logic                 p3_bank_fail;
  logic                 p3_predict;
  logic                 p3_store;
  logic                 p3_mismatched;
  logic                 p3_bad;
  logic                 p3_clk;

  cre_clock_gate u_p3_gate (
    .clk         (clk),
    .enable      (p2_update),
    .test_enable (scan_en),
    .gated_clk   (p3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_update <= 1'b0;
      p3_replay <= 1'b0;
    end
    else begin
      p3_update <= p2_update & ~squash;
      p3_replay <= p2_replay & ~squash;
    end
  end

  always_ff @(posedge p3_clk) begin
    p3_seq <= p2_seq;
    p3_slot <= p2_slot;
    p3_type <= p2_type;
    p3_sum <= loop_sum;
    p3_carry <= loop_carry;
    p3_partial_sign <= partial_sign;
    p3_operand_extra <= operand_extra;
    p3_operand_residue <= operand_residue;
    p3_partial_residue <= partial_residue;
    p3_from_loop <= p2_from_loop[0];
    p3_from_near <= p2_from_near;
    p3_from_far4 <= p2_from_far4;
    p3_far_bad_word <= p2_far_bad_word;
    p3_bank_fail <= p2_from_bank & bank_fail;
    p3_predict <= p2_predict;
    p3_store <= p2_store;
    p3_mismatched <= p2_mismatched;
    p3_bad <= p2_bad;
  end

  // DRAIN OUTPUT
  logic res_clk;

  cre_clock_gate u_res_gate (
    .clk         (clk),
    .enable      (p2_drain),
    .test_enable (scan_en),
    .gated_clk   (res_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_poison <= 1'b0;
    end
    else begin
      res_valid <= p2_drain;
      if (p2_drain) begin
        res_poison <= bank_fail;
      end
    end
  end

  always_ff @(posedge res_clk) begin
    res_data <= p2_partial;
  end

  // P4 RESIDUES OF THE SUM, PREDICTION, OVERFLOW
  logic [23:0] sum_residue;
  logic [3:0]  sum_parity;
  logic [23:0] predict;
  logic [23:0] predict_clean;
  logic [3:0]  element_overflow;
  logic [3:0]  p3_top;

  cre_lane_encode u_sum_encode (
    .data    (p3_sum),
    .residue (sum_residue),
    .parity  (sum_parity)
  );

  // The prediction is the partial's residue plus the operand sum's, less one
  // for each wrap of the add.
  for (genvar chunk = 0; chunk < 4; chunk++) begin : g_predict
    logic [5:0] loop_residue;

    assign p3_top[chunk] = (p3_type != TYPE_INT64) | (chunk % 2 == 1);
    assign loop_residue = p3_from_loop ? p4_residue[6*chunk +: 6] : p3_partial_residue[6*chunk +: 6];

    cre_lane_residue_add u_predict (
      .left    (loop_residue),
      .right   (p3_operand_residue[6*chunk +: 6]),
      .wrap    (p3_top[chunk] & p3_carry[chunk]),
      .residue (predict_clean[6*chunk +: 6])
    );

    // OVERFLOW
    // The exact sum of a partial and an operand sum one bit wider lies within
    // three halves of the element's range. The bit above the element
    // therefore decides, and the sum fits when it equals the result's sign.
    assign element_overflow[chunk] = p3_top[chunk]
                                   & (p3_partial_sign[chunk] ^ p3_operand_extra[chunk] ^ p3_carry[chunk]
                                      ^ p3_sum[32*chunk+31]);
  end

  // PREDICTION FAULT
  // One is added to the mod 15 residue of chunk 0, which changes the
  // residue of its element whatever the type. A result of 15 stands for 0,
  // as in the residue adders, and never equals a residue of the sum.
  always_comb begin
    predict = predict_clean;
    if (p3_predict) begin
      predict[5:2] = predict_clean[5:2] + 4'd1;
    end
  end

  // P4 REGISTERS
  logic                 p4_replay;
  logic [1:0]           p4_type;
  logic [3:0]           p4_parity;
  logic [23:0]          p4_predict;
  logic                 p4_overflow;
  logic                 p4_bank_fail;
  logic                 p4_from_loop;
  logic                 p4_from_near;
  logic                 p4_from_far4;
  logic                 p4_far_bad_word;
  logic                 p4_store;
  logic                 p4_mismatched;
  logic                 p4_bad;
  logic                 p4_clk;

  cre_clock_gate u_p4_gate (
    .clk         (clk),
    .enable      (p3_update),
    .test_enable (scan_en),
    .gated_clk   (p4_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_update <= 1'b0;
      p4_replay <= 1'b0;
    end
    else begin
      p4_update <= p3_update & ~squash;
      p4_replay <= p3_replay & ~squash;
    end
  end

  always_ff @(posedge p4_clk) begin
    p4_seq <= p3_seq;
    p4_slot <= p3_slot;
    p4_type <= p3_type;
    p4_sum <= p3_sum;
    p4_residue <= sum_residue;
    p4_parity <= sum_parity;
    p4_predict <= predict;
    p4_overflow <= |element_overflow;
    p4_bank_fail <= p3_bank_fail;
    p4_from_loop <= p3_from_loop;
    p4_from_near <= p3_from_near;
    p4_from_far4 <= p3_from_far4;
    p4_far_bad_word <= p3_far_bad_word;
    p4_store <= p3_store;
    p4_mismatched <= p3_mismatched;
    p4_bad <= p3_bad;
  end

  // P5 COMPARE
  // INT32 and Q16.16 compare each chunk. An INT64 element compares the sum of
  // its two chunk residues, because the carry between them is not a wrap.
  logic [3:0] chunk_differs;
  logic [1:0] element_differs;
  logic       mismatch;
  logic       second_mismatch;

  for (genvar chunk = 0; chunk < 4; chunk++) begin : g_compare_chunk
    assign chunk_differs[chunk] = p4_residue[6*chunk +: 6] != p4_predict[6*chunk +: 6];
  end

  for (genvar element = 0; element < 2; element++) begin : g_compare_element
    logic [5:0] actual;
    logic [5:0] expected;

    cre_lane_residue_add u_actual (
      .left    (p4_residue[12*element +: 6]),
      .right   (p4_residue[12*element+6 +: 6]),
      .wrap    (1'b0),
      .residue (actual)
    );

    cre_lane_residue_add u_expected (
      .left    (p4_predict[12*element +: 6]),
      .right   (p4_predict[12*element+6 +: 6]),
      .wrap    (1'b0),
      .residue (expected)
    );

    assign element_differs[element] = actual != expected;
  end

  assign mismatch = (p4_type == TYPE_INT64) ? |element_differs : |chunk_differs;
  assign first_mismatch = mismatch & p4_update & ~squash & ~p4_mismatched;
  assign second_mismatch = mismatch & p4_mismatched;

  // FAILED CHECK
  // The word this update read failed its check at the bank, or it took the
  // sum of an update that writes a bad word.
  logic failed;

  assign failed = p4_bank_fail | p4_far_bad_word | (p4_from_loop & p5_bad_word) | (p4_from_near & p6_bad_word)
                | (p4_from_far4 & p7_bad_word);

  // P5 REGISTERS
  logic                 p5_replay;
  logic [SEQ_BITS-1:0]  p5_seq;
  logic                 p5_overflow;
  logic                 p5_poison;
  logic                 p5_uncorrectable;
  logic                 p5_clk;

  cre_clock_gate u_p5_gate (
    .clk         (clk),
    .enable      (p4_update),
    .test_enable (scan_en),
    .gated_clk   (p5_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p5_update <= 1'b0;
      p5_replay <= 1'b0;
      sts_mismatch <= 1'b0;
    end
    else begin
      p5_update <= p4_update & ~squash;
      p5_replay <= p4_replay & ~squash;
      sts_mismatch <= first_mismatch;
    end
  end

  // RESIDUE WORD
  // Each chunk's byte holds the parity of its residues, the parity of its
  // data, its mod 15 and its mod 3 residue, from the top bit down.
  logic [31:0] sum_code;

  for (genvar chunk = 0; chunk < 4; chunk++) begin : g_code
    assign sum_code[8*chunk +: 8] = {^p4_residue[6*chunk +: 6], p4_parity[chunk], p4_residue[6*chunk +: 6]};
  end

  always_ff @(posedge p5_clk) begin
    p5_seq <= p4_seq;
    p5_slot <= p4_slot;
    p5_sum <= p4_sum;
    p5_code <= sum_code;
    p5_overflow <= p4_overflow;
    p5_bad_word <= failed | p4_store;
    p5_poison <= failed | second_mismatch;
    p5_uncorrectable <= second_mismatch | p4_bad;
  end

  // P6 WAIT FOR THE LANES' MISMATCH OR
  logic                 p6_replay;
  logic [SEQ_BITS-1:0]  p6_seq;
  logic                 p6_overflow;
  logic                 p6_poison;
  logic                 p6_uncorrectable;
  logic                 p6_clk;

  cre_clock_gate u_p6_gate (
    .clk         (clk),
    .enable      (p5_update),
    .test_enable (scan_en),
    .gated_clk   (p6_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p6_update <= 1'b0;
      p6_replay <= 1'b0;
    end
    else begin
      p6_update <= p5_update & ~squash;
      p6_replay <= p5_replay & ~squash;
    end
  end

  always_ff @(posedge p6_clk) begin
    p6_seq <= p5_seq;
    p6_slot <= p5_slot;
    p6_sum <= p5_sum;
    p6_code <= p5_code;
    p6_overflow <= p5_overflow;
    p6_bad_word <= p5_bad_word;
    p6_poison <= p5_poison;
    p6_uncorrectable <= p5_uncorrectable;
  end

  // P7 VERDICT
  logic                 verdict;
  logic [SEQ_BITS-1:0]  p7_seq;
  logic                 p7_overflow;
  logic                 p7_poison;
  logic                 p7_uncorrectable;
  logic                 p7_clk;

  cre_clock_gate u_p7_gate (
    .clk         (clk),
    .enable      (p6_update),
    .test_enable (scan_en),
    .gated_clk   (p7_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p7_update <= 1'b0;
    end
    else begin
      p7_update <= p6_update & ~squash;
    end
  end

  // The verdict needs no reset, since it counts only beside an update in P7.
  always_ff @(posedge clk) begin
    verdict <= ctl_squash;
  end

  always_ff @(posedge p7_clk) begin
    p7_seq <= p6_seq;
    p7_slot <= p6_slot;
    p7_sum <= p6_sum;
    p7_code <= p6_code;
    p7_overflow <= p6_overflow;
    p7_bad_word <= p6_bad_word;
    p7_poison <= p6_poison;
    p7_uncorrectable <= p6_uncorrectable;
  end

  // A verdict counts only for an update still in P7. One that arrives for an
  // update already squashed by an older one is ignored.
  assign squash = verdict & p7_update;

  // REPLAY
  cre_lane_replay u_replay (
    .clk          (clk),
    .rst_n        (rst_n),
    .ctl_squash   (ctl_squash),
    .squash       (squash),
    .verdict_seq  (p7_seq),
    .stage_update ({p6_update, p5_update, p4_update, p3_update, p2_update, p1_update}),
    .stage_seq    ({p6_seq, p5_seq, p4_seq, p3_seq, p2_seq, p1_seq}),
    .stage_replay ({p6_replay, p5_replay, p4_replay, p3_replay, p2_replay, p1_replay}),
    .read_enable  (retain_read),
    .read_seq     (retain_seq),
    .return_valid (return_valid),
    .return_seq   (return_seq),
    .hold         (sts_hold)
  );

  // P8 CHECKED WRITE AND REPORT
  logic write_enable;

  assign write_enable = p7_update & ~squash;
  assign bank_write[0] = write_enable & ~p7_slot[0];
  assign bank_write[1] = write_enable & p7_slot[0];
  assign write_address = p7_slot[8:1];
  assign write_data = p7_sum;
  // A bad word, found or injected, is written with the injection's fault, so
  // that it fails its next check.
  assign write_code = p7_bad_word ? (p7_code ^ STORE_FAULT) : p7_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_wvalid <= 1'b0;
      sts_wseq <= '0;
      sts_overflow <= 1'b0;
      sts_poison <= 1'b0;
      sts_uncorrectable <= 1'b0;
    end
    else begin
      sts_wvalid <= write_enable;
      if (write_enable) begin
        sts_wseq <= p7_seq;
      end
      sts_overflow <= write_enable & p7_overflow;
      sts_poison <= write_enable & p7_poison;
      sts_uncorrectable <= write_enable & p7_uncorrectable;
    end
  end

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

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(fresh && return_valid))
        else $error("a replayed update and a new operation enter P1 together");
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed) begin
      assert ((bank_read & bank_write) == '0)
        else $error("slot bank read and write in one cycle");
    end
  end

endmodule

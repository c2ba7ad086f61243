// Aligner that pairs the stream heads by slot word and issues updates, drains and clears.
module cre_top_aligner
  import cre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  ready,          // controller out of reset and sweep
  input  logic                  hold,           // lane 0 holds P0
  input  logic [2*GROUPS-1:0]   group_type,

  // DRAIN AND CLEAR REQUESTS
  input  logic                  drain_valid,
  input  logic [SLOT_BITS-1:0]  drain_slot,
  input  logic                  drain_clear,

  // STREAM HEADS
  input  logic                  head0_valid,
  input  logic                  head0_bad,
  input  logic                  head0_first,
  input  logic                  head0_near,
  input  logic [FLIT_BITS-1:0]  head0_data,
  input  logic [CHILD_BITS-1:0] head0_child,
  input  logic                  head0_epoch,
  input  logic [SLOT_BITS-1:0]  head0_slot,
  input  logic [SLOT_BITS-1:0]  head0_keep_slot,
  input  logic [CHILD_BITS-1:0] head0_keep_child,
  input  logic [SLOT_BITS-1:0]  head0_second_slot,
  input  logic [CHILD_BITS-1:0] head0_second_child,
  output logic                  pop0,
  input  logic                  head1_valid,
  input  logic                  head1_bad,
  input  logic                  head1_near,
  input  logic [FLIT_BITS-1:0]  head1_data,
  input  logic [CHILD_BITS-1:0] head1_child,
  input  logic                  head1_epoch,
  input  logic [SLOT_BITS-1:0]  head1_slot,
  input  logic [SLOT_BITS-1:0]  head1_keep_slot,
  input  logic [CHILD_BITS-1:0] head1_keep_child,
  input  logic [SLOT_BITS-1:0]  head1_second_slot,
  input  logic [CHILD_BITS-1:0] head1_second_child,
  output logic                  pop1,

  // TO THE DISTRIBUTION REGISTERS
  output logic                  issue_valid,
  output logic                  issue_drain,
  output logic [SEQ_BITS-1:0]   issue_seq,
  output logic [SLOT_BITS-1:0]  issue_slot,
  output logic [1:0]            issue_type,
  output logic [1:0]            issue_use,
  output logic [FLIT_BITS-1:0]  issue_a,
  output logic [FLIT_BITS-1:0]  issue_b,

  // TO THE CONTROLLER
  output logic                  hdr_valid,
  output logic                  hdr_drain,
  output logic                  hdr_clear,
  output logic [SEQ_BITS-1:0]   hdr_seq,
  output logic [SLOT_BITS-1:0]  hdr_slot,
  output logic [GROUP_BITS-1:0] hdr_group,
  output logic [WORD_BITS-1:0]  hdr_word,
  output logic [1:0]            hdr_use,
  output logic [CHILD_BITS-1:0] hdr_child0,
  output logic [CHILD_BITS-1:0] hdr_child1,
  output logic [1:0]            hdr_epoch,
  output logic [1:0]            hdr_malformed
);

  localparam int GROUP_INDEX_BITS = $clog2(GROUPS);
  localparam int WORD_INDEX_BITS = $clog2(WORDS);

  function automatic logic [1:0] type_of(logic [2*GROUPS-1:0] types,
                                         logic [GROUP_INDEX_BITS-1:0] group);
    return types[2*group +: 2];
  endfunction

  // HEADS
  // Whether the two heads can pair is worked out a cycle ahead for each pair
  // of candidates, and the pops pick the answer at the edge. Two flits of one
  // child never pair, so that a flit of the next round cannot stand in for
  // the one of this round that waits on the other stream. Nor do two heads
  // pair while a flit behind either one is older than the other head, since
  // that flit may be the other head's child, which must go first.
  logic                 head0_good;
  logic                 head1_good;
  logic [SLOT_BITS-1:0] slot0;
  logic [SLOT_BITS-1:0] slot1;
  logic                 pairable;
  logic                 pairable_next;

  assign head0_good = head0_valid && !head0_bad;
  assign head1_good = head1_valid && !head1_bad;
  assign slot0 = head0_slot;
  assign slot1 = head1_slot;

  always_comb begin
    case ({pop1, pop0})
      2'b00: pairable_next = head0_keep_slot == head1_keep_slot && head0_keep_child != head1_keep_child;
      2'b01: pairable_next = head0_second_slot == head1_keep_slot && head0_second_child != head1_keep_child;
      2'b10: pairable_next = head0_keep_slot == head1_second_slot && head0_keep_child != head1_second_child;
      default: pairable_next = head0_second_slot == head1_second_slot && head0_second_child != head1_second_child;
    endcase
  end

  always_ff @(posedge clk) begin
    pairable <= pairable_next;
  end

  // BANK HISTORY
  // One entry per issue slot, frozen while the lanes hold, so that slot n is
  // checked against the operation whose write meets its read.
  logic [RW_DISTANCE-1:0] history_valid;
  logic [RW_DISTANCE-1:0] history_bank;
  logic                   even_busy;
  logic                   odd_busy;

  assign even_busy = history_valid[RW_DISTANCE-1] && !history_bank[RW_DISTANCE-1];
  assign odd_busy = history_valid[RW_DISTANCE-1] && history_bank[RW_DISTANCE-1];

  // DECISION
  logic run;
  logic blank;
  logic drain_wanted;
  logic drain_go;
  logic pair;
  logic first0;
  logic take0;
  logic take1;
  logic update_bank;
  logic update_wanted;
  logic update_go;
  logic lane_go;
  logic any_go;
  logic issue_bank;

  assign run = ready && !hold;
  assign drain_wanted = drain_valid && !blank;
  assign drain_go = run && drain_wanted && !(drain_slot[0] ? odd_busy : even_busy);

  // Stream 0 goes first when it is alone or holds the older head. A pair has
  // one bank, so the bank check need not wait for the slot compare.
  assign first0 = head0_good && (!head1_good || head0_first);
  assign pair = head0_good && head1_good && pairable && head0_near && head1_near;
  assign take0 = first0 || pair;
  assign take1 = head1_good && (!first0 || pair);
  assign update_bank = first0 ? slot0[0] : slot1[0];

  // A cycle with a malformed head discards it and issues no update.
  assign update_wanted = (head0_good || head1_good) && !(head0_valid && head0_bad)
                         && !(head1_valid && head1_bad) && !drain_wanted;
  assign update_go = run && update_wanted && !(update_bank ? odd_busy : even_busy);
  assign lane_go = update_go || (drain_go && !drain_clear);
  assign any_go = update_go || drain_go;
  assign issue_bank = drain_go ? drain_slot[0] : update_bank;

  assign pop0 = (update_go && take0) || (run && head0_valid && head0_bad);
  assign pop1 = (update_go && take1) || (run && head1_valid && head1_bad);

  // CONTROL REGISTERS
  logic [SEQ_BITS-1:0] sequence_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blank <= 1'b0;
      sequence_next <= '0;
      history_valid <= '0;
      issue_valid <= 1'b0;
      hdr_valid <= 1'b0;
      hdr_drain <= 1'b0;
      hdr_clear <= 1'b0;
      hdr_malformed <= '0;
    end
    else begin
      blank <= drain_go;
      sequence_next <= sequence_next + SEQ_BITS'(any_go);
      if (!hold) begin
        history_valid <= {history_valid[RW_DISTANCE-2:0], any_go};
        issue_valid <= lane_go;
      end
      hdr_valid <= any_go;
      hdr_drain <= drain_go && !drain_clear;
      hdr_clear <= drain_go && drain_clear;
      hdr_malformed <= {run && head1_valid && head1_bad, run && head0_valid && head0_bad};
    end
  end

  always_ff @(posedge clk) begin
    if (!hold)
      history_bank <= {history_bank[RW_DISTANCE-2:0], issue_bank};
  end

  // ISSUE REGISTER
  // The fields are taken in every cycle that the lanes do not hold, and only
  // the valid bits wait for the decision. Clears stay out of the lanes.
  logic [1:0]           type0;
  logic [1:0]           type1;
  logic [1:0]           drain_type;
  logic [SLOT_BITS-1:0] issued_slot;
  logic [1:0]           issued_type;
  logic [1:0]           issued_use;

  assign type0 = type_of(group_type, slot0[SLOT_BITS-1 -: GROUP_INDEX_BITS]);
  assign type1 = type_of(group_type, slot1[SLOT_BITS-1 -: GROUP_INDEX_BITS]);
  assign drain_type = type_of(group_type, drain_slot[SLOT_BITS-1 -: GROUP_INDEX_BITS]);
  assign issued_slot = drain_wanted ? drain_slot : (first0 ? slot0 : slot1);
  assign issued_type = drain_wanted ? drain_type : (first0 ? type0 : type1);
  assign issued_use = drain_wanted ? 2'b00 : {take1, take0};

  always_ff @(posedge clk) begin
    if (!hold) begin
      issue_drain <= drain_wanted;
      issue_seq <= sequence_next;
      issue_slot <= issued_slot;
      issue_type <= issued_type;
      issue_use <= issued_use;
    end
  end

  // A head that is not taken is copied all the same, which keeps the
  // decision off the clock gates.
  logic a_enable;
  logic b_enable;

  assign a_enable = !hold && head0_good && !drain_wanted;
  assign b_enable = !hold && head1_good && !drain_wanted;

  for (genvar slice = 0; slice < LANES; slice++) begin : g_slice
    localparam int LOW = slice * LANE_BITS;

    logic                 a_clock;
    logic                 b_clock;
    logic [LANE_BITS-1:0] a_slice;
    logic [LANE_BITS-1:0] b_slice;

    cre_clock_gate u_a_gate (
      .clk         (clk),
      .enable      (a_enable),
      .test_enable (scan_en),
      .gated_clk   (a_clock)
    );

    cre_clock_gate u_b_gate (
      .clk         (clk),
      .enable      (b_enable),
      .test_enable (scan_en),
      .gated_clk   (b_clock)
    );

    always_ff @(posedge a_clock) begin
      a_slice <= head0_data[LOW +: LANE_BITS];
    end

    always_ff @(posedge b_clock) begin
      b_slice <= head1_data[LOW +: LANE_BITS];
    end

    assign issue_a[LOW +: LANE_BITS] = a_slice;
    assign issue_b[LOW +: LANE_BITS] = b_slice;
  end

  // HEADER COPY REGISTER
  // The controller sees each operation once, while the issue register may
  // hold it. Its fields count only with hdr_valid.
  always_ff @(posedge clk) begin
    hdr_seq <= sequence_next;
    hdr_slot <= issued_slot;
    hdr_group <= GROUP_BITS'(issued_slot[SLOT_BITS-1 -: GROUP_INDEX_BITS]);
    hdr_word <= WORD_BITS'(issued_slot[WORD_INDEX_BITS-1:0]);
    hdr_use <= issued_use;
    hdr_child0 <= head0_child;
    hdr_child1 <= head1_child;
    hdr_epoch <= {head1_epoch, head0_epoch};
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

  a_pairable : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(head0_valid && head1_valid) || pairable == (slot0 == slot1 && head0_child != head1_child));
  a_pair_one_bank : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !pair || slot0[0] == slot1[0]);
  a_no_issue_in_hold : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !hold || (!any_go && !pop0 && !pop1));

endmodule

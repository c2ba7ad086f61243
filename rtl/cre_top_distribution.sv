// Distribution register that drives the update port of one lane.
module cre_top_distribution
  import cre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 hold,           // lane 0 holds P0

  // FROM THE ISSUE REGISTER
  input  logic                 issue_valid,
  input  logic                 issue_drain,
  input  logic [SEQ_BITS-1:0]  issue_seq,
  input  logic [SLOT_BITS-1:0] issue_slot,
  input  logic [1:0]           issue_type,
  input  logic [1:0]           issue_use,
  input  logic [LANE_BITS-1:0] issue_a,
  input  logic [LANE_BITS-1:0] issue_b,

  // LANE UPDATE PORT
  output logic                 upd_valid,
  output logic                 upd_drain,
  output logic [SEQ_BITS-1:0]  upd_seq,
  output logic [SLOT_BITS-1:0] upd_slot,
  output logic [1:0]           upd_type,
  output logic [1:0]           upd_use,
  output logic [LANE_BITS-1:0] upd_a,
  output logic [LANE_BITS-1:0] upd_b
);

  logic load;

  assign load = !hold && issue_valid;

  // HEADER
  always_ff @(posedge clk) begin
    if (!rst_n)
      upd_valid <= 1'b0;
    else if (!hold)
      upd_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      upd_drain <= issue_drain;
      upd_seq <= issue_seq;
      upd_slot <= issue_slot;
      upd_type <= issue_type;
      upd_use <= issue_use;
    end
  end

  // OPERANDS
  // An operand that the update does not use keeps its old value.
  logic a_clock;
  logic b_clock;

  cre_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (load && issue_use[0]),
    .test_enable (scan_en),
    .gated_clk   (a_clock)
  );

  cre_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (load && issue_use[1]),
    .test_enable (scan_en),
    .gated_clk   (b_clock)
  );

  always_ff @(posedge a_clock) begin
    upd_a <= issue_a;
  end

  always_ff @(posedge b_clock) begin
    upd_b <= issue_b;
  end

endmodule

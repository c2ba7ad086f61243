// Result stage that pairs drained words with their headers and drives the result pins.
module cre_top_result
  import cre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // HEADERS FROM THE CONTROLLER
  input  logic                   out_valid,
  input  logic [GROUP_BITS-1:0]  out_group,
  input  logic [WORD_BITS-1:0]   out_word,
  input  logic                   out_last,
  input  logic                   out_poison,
  input  logic                   out_overflow,

  // DRAINED WORDS FROM THE LANES
  input  logic [LANES-1:0]       res_valid,
  input  logic [FLIT_BITS-1:0]   res_data,
  input  logic [LANES-1:0]       res_poison,
  output logic [LANES-1:0]       drain_poison,

  // RESULT PINS
  output logic                   result_valid,
  output logic [FLIT_BITS-1:0]   result_data,
  output logic [GROUP_BITS-1:0]  result_group,
  output logic [WORD_BITS-1:0]   result_word,
  output logic                   result_last,
  output logic                   result_poison,
  output logic                   result_overflow
);

  localparam int DEPTH = 4;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // HEADER FIFO
  // Drains never pass each other, so the next drained word belongs to the
  // oldest header. A lane hold delays the words but not the headers.
  logic [GROUP_BITS-1:0]   fifo_group [DEPTH];
  logic [WORD_BITS-1:0]    fifo_word [DEPTH];
  logic [DEPTH-1:0]        fifo_last;
  logic [DEPTH-1:0]        fifo_poison;
  logic [DEPTH-1:0]        fifo_overflow;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fill;
  logic                    word_valid;

  assign word_valid = res_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end
    else begin
      write_pointer <= write_pointer + POINTER_BITS'(out_valid);
      read_pointer <= read_pointer + POINTER_BITS'(word_valid);
      fill <= fill + (POINTER_BITS + 1)'(out_valid) - (POINTER_BITS + 1)'(word_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid) begin
      fifo_group[write_pointer] <= out_group;
      fifo_word[write_pointer] <= out_word;
      fifo_last[write_pointer] <= out_last;
      fifo_poison[write_pointer] <= out_poison;
      fifo_overflow[write_pointer] <= out_overflow;
    end
  end

  // POISON
  // A check failure on any word of the group poisons its later flits, so the
  // last flit covers the whole group.
  logic word_poison;
  logic group_poison;
  logic flit_poison;

  assign drain_poison = res_valid & res_poison;
  assign word_poison = |drain_poison;
  assign flit_poison = fifo_poison[read_pointer] || word_poison || group_poison;

  always_ff @(posedge clk) begin
    if (!rst_n)
      group_poison <= 1'b0;
    else if (word_valid)
      group_poison <= flit_poison && !fifo_last[read_pointer];
  end

  // NORTH RESULT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_group <= '0;
      result_word <= '0;
      result_last <= 1'b0;
      result_poison <= 1'b0;
      result_overflow <= 1'b0;
    end
    else begin
      result_valid <= word_valid;
      if (word_valid) begin
        result_group <= fifo_group[read_pointer];
        result_word <= fifo_word[read_pointer];
        result_last <= fifo_last[read_pointer];
        result_poison <= flit_poison;
        result_overflow <= fifo_overflow[read_pointer];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int LOW = lane * LANE_BITS;

    logic                 result_clock;
    logic [LANE_BITS-1:0] result_slice;

    cre_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (res_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (result_clock)
    );

    always_ff @(posedge result_clock) begin
      result_slice <= res_data[LOW +: LANE_BITS];
    end

    assign result_data[LOW +: LANE_BITS] = result_slice;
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

  a_fifo_room : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(out_valid && !word_valid) || fill < (POINTER_BITS + 1)'(DEPTH));
  a_header_first : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !word_valid || fill != '0);
  a_lanes_together : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    res_valid == '0 || res_valid == '1);

endmodule

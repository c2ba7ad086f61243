// Adder for one 128-bit lane word, with the carry cut at every 32-bit boundary unless the elements are 64 bits wide.
module cre_lane_add (
  input  logic [127:0] left,
  input  logic [127:0] right,
  input  logic         wide,          // INT64 elements
  output logic [127:0] sum,
  output logic [3:0]   carry          // chunk carry out, chunks 0 and 2 only when not wide
);

  // TWO 64-BIT HALVES
  // A bit is inserted between the two chunks of a half. It is 1 in the left
  // operand and 0 in the right one when the elements are wide, so a carry
  // passes it, and 0 in both otherwise, so the carry stops there and appears
  // as its sum bit. One carry-propagate adder then serves all element types.
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [64:0] left_joined;
    logic [64:0] right_joined;
    logic [65:0] total;

    assign left_joined = {left[64*half+32 +: 32], wide, left[64*half +: 32]};
    assign right_joined = {right[64*half+32 +: 32], 1'b0, right[64*half +: 32]};
    assign total = {1'b0, left_joined} + {1'b0, right_joined};

    assign sum[64*half +: 32] = total[31:0];
    assign sum[64*half+32 +: 32] = total[64:33];
    assign carry[2*half] = total[32];
    assign carry[2*half+1] = total[65];
  end

endmodule

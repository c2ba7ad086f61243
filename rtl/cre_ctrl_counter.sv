// Sixteen-bit saturating event counter with a clear. saturated is high in
// the cycle in which an event would carry the count past 0xFFFF, so that the
// count stays at 0xFFFF and the event is lost.
module cre_ctrl_counter #(
  parameter int INCREMENT_BITS = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,
  input  logic [INCREMENT_BITS-1:0] increment,
  output logic [15:0]               count,
  output logic                      saturated
);

  logic [16:0] sum;

  // Events of the clearing cycle are kept.
  assign sum = (clear ? 17'd0 : {1'b0, count}) + 17'(increment);
  assign saturated = sum[16];

  always_ff @(posedge clk)
    if (!rst_n)
      count <= '0;
    else if (sum[16])
      count <= '1;
    else
      count <= sum[15:0];

endmodule

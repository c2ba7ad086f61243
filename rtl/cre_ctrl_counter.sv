// Sixteen-bit saturating event counter with a clear.
module cre_ctrl_counter #(
  parameter int INCREMENT_BITS = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,
  input  logic [INCREMENT_BITS-1:0] increment,
  output logic [15:0]               count
);

  logic [16:0] sum;

  // Events of the clearing cycle are kept.
  assign sum = (clear ? 17'd0 : {1'b0, count}) + 17'(increment);

  always_ff @(posedge clk)
    if (!rst_n)
      count <= '0;
    else if (sum[16])
      count <= '1;
    else
      count <= sum[15:0];

endmodule

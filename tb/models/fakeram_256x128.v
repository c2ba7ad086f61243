// Simulation model of the 256x128 single-port SRAM macro.
module fakeram_256x128 (
  input  wire           clk,
  input  wire           ce_in,
  input  wire           we_in,
  input  wire [7:0]     addr_in,
  input  wire [127:0]   wd_in,
  output reg  [127:0]   rd_out
);

  reg [127:0] memory [0:255];

  integer index;

  // ACCESS
  // A write cycle also reads, and returns the word as it was before the write.
  // Without ce_in the output is unknown, as in the kit's model, so that no user
  // comes to rely on it holding. An unknown address or write enable spoils the
  // whole array.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (index = 0; index < 256; index = index + 1)
          memory[index] <= {128{1'bx}};
        rd_out <= {128{1'bx}};
      end
      else begin
        rd_out <= memory[addr_in];
        if (we_in)
          memory[addr_in] <= wd_in;
      end
    end
    else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule

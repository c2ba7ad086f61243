// Simulation model of the 64x64 register file macro with one read and one write port.
module fakeregfile_64x64 (
  input  wire           rclk,
  input  wire           wclk,
  input  wire           ren_in,
  input  wire           wen_in,
  input  wire [5:0]     raddr_in,
  input  wire [5:0]     waddr_in,
  input  wire [63:0]    wdata_in,
  input  wire [63:0]    wmask_in,
  output reg  [63:0]    rdata_out
);

  reg [63:0] memory [0:63];

  integer index;

  // WRITE PORT
  // Only the bits set in wmask_in are written. An unknown address or enable
  // spoils the whole array.
  always @(posedge wclk) begin
    if ((^wen_in === 1'bx) || (wen_in && (^waddr_in === 1'bx))) begin
      for (index = 0; index < 64; index = index + 1)
        memory[index] <= {64{1'bx}};
    end
    else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // A read of the word being written in the same cycle returns the old word,
  // with both clocks on one source. Without ren_in the output is unknown.
  always @(posedge rclk) begin
    if (ren_in && (^raddr_in !== 1'bx))
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

endmodule

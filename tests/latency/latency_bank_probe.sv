// Probe bound into each slot SRAM wrapper of a lane that times its writes.
module latency_bank_probe
  import latency_pkg::*;
#(
  parameter int KIND = 0                           // 0 for data, 1 for residues
) (
  input logic       clk,
  input logic       enable,
  input logic       write,
  input logic [7:0] address
);

  int lane;
  int bank;

  initial begin
    lane = lane_of($sformatf("%m"));
    bank = bank_of($sformatf("%m"));
    if (lane < 0 || bank < 0) begin
      error($sformatf("probe %m is not inside a slot bank g_bank[N] of a lane u_laneN"));
    end
  end

  // The slot address is the bank address above the bank bit.
  always @(posedge clk) begin
    if (enable === 1'b1 && write === 1'b1) begin
      note_write(KIND, lane, {address, 1'(bank)}, $realtime);
    end
  end

endmodule

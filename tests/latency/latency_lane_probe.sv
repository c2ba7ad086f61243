// Probe bound into each lane that times its update port and its drained-word register.
module latency_lane_probe
  import latency_pkg::*;
(
  input logic         clk,
  input logic         upd_valid,
  input logic         upd_drain,
  input logic [8:0]   upd_slot,
  input logic [1:0]   upd_use,
  input logic [127:0] upd_a,
  input logic [127:0] upd_b,
  input logic         sts_hold,
  input logic         ctl_squash,
  input logic         res_valid,
  input logic [127:0] res_data
);

  int lane;

  initial begin
    lane = lane_of($sformatf("%m"));
    if (lane < 0) begin
      error($sformatf("probe %m is not inside a lane instance u_laneN"));
    end
  end

  // The port register P0 takes the update at an edge where upd_valid is
  // high and the lane does not hold.
  always @(posedge clk) begin
    if (upd_valid === 1'b1 && sts_hold === 1'b0 && upd_drain === 1'b0) begin
      note_capture(lane, upd_slot, $realtime);
      if (upd_use[0]) begin
        note_port(lane, upd_a[31:0], $realtime);
      end
      if (upd_use[1]) begin
        note_port(lane, upd_b[31:0], $realtime);
      end
    end
    if (ctl_squash === 1'b1) begin
      note_squash(lane);
    end
    if (res_valid === 1'b1) begin
      note_drained(lane, res_data, $realtime);
    end
  end

endmodule

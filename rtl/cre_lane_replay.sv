// Replay of squashed updates from the retain buffer, and the hold of P0 while it runs.
module cre_lane_replay (
  input  logic           clk,
  input  logic           rst_n,

  // VERDICT
  input  logic           ctl_squash,
  input  logic           squash,          // the update in P7 failed, so P1 to P7 are squashed at this edge
  input  logic [5:0]     verdict_seq,     // sequence number of the update in P7

  // STAGES P1 TO P6
  input  logic [6:1]     stage_update,
  input  logic [6:1][5:0] stage_seq,
  input  logic [6:1]     stage_replay,

  // RETAIN BUFFER READ
  output logic           read_enable,
  output logic [5:0]     read_seq,
  output logic           return_valid,    // an update read from the retain buffer enters P1 at this edge
  output logic [5:0]     return_seq,

  output logic           hold
);

  // REPLAY QUEUE
  // The squashed updates keep their spacing, so they meet the bank rule as
  // they did when first issued. The update in P7 is read at once, and the
  // queue holds those of P6 (entry 0) to P1 (entry 5), a slot a cycle.
  logic [5:0] queue_valid;
  logic [5:0][5:0] queue_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end
    else if (squash) begin
      for (int entry = 0; entry < 6; entry++) begin
        queue_valid[entry] <= stage_update[6-entry];
      end
    end
    else begin
      queue_valid <= {1'b0, queue_valid[5:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (squash) begin
      for (int entry = 0; entry < 6; entry++) begin
        queue_seq[entry] <= stage_seq[6-entry];
      end
    end
    else begin
      for (int entry = 0; entry < 5; entry++) begin
        queue_seq[entry] <= queue_seq[entry+1];
      end
    end
  end

  assign read_enable = squash | queue_valid[0];
  assign read_seq = squash ? verdict_seq : queue_seq[0];

  // RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end
    else begin
      return_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    return_seq <= read_seq;
  end

  // HOLD
  // Set in the cycle after a squash reaches the port, so that the top's issue
  // stops with P0, and kept until the last replayed update has written.
  logic queue_next;
  logic pending;

  assign queue_next = squash ? |stage_update : |queue_valid[5:1];
  assign pending = queue_next | read_enable | return_valid | (|stage_replay & !squash);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end
    else begin
      hold <= ctl_squash | pending;
    end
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

  // Every update still to be replayed has entered P1 before any of them can
  // reach the verdict, so a new squash finds the queue empty.
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(squash && (queue_valid != '0 || return_valid)))
        else $error("squash while a replay is still being read");
    end
  end

endmodule

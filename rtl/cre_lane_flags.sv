// Per-update flags from the controller and the first-mismatch record, kept by sequence number.
module cre_lane_flags (
  input  logic       clk,
  input  logic       rst_n,

  // FLAGS FROM THE CONTROLLER
  input  logic       ctl_valid,
  input  logic [5:0] ctl_seq,
  input  logic [5:0] ctl_flags,       // inject persist, store, predict, drop[1:0], first

  // LOOKUP FOR THE UPDATE ENTERING P2
  input  logic [5:0] read_seq,
  output logic [5:0] read_flags,
  output logic       read_mismatched,

  // FIRST-MISMATCH RECORD
  input  logic       mark_valid,      // first mismatch at P5
  input  logic [5:0] mark_seq,
  input  logic       clear_valid,     // a new update enters P1
  input  logic [5:0] clear_seq
);

  // Sixteen entries are enough because at most ten sequence numbers are live
  // at once, from the verdict stage back to the top's issue register.
  localparam int ENTRIES = 16;

  // FLAG TABLE
  logic [5:0] table_flags [ENTRIES];

  always_ff @(posedge clk) begin
    if (ctl_valid) begin
      table_flags[ctl_seq[3:0]] <= ctl_flags;
    end
  end

  // The flags of an update that is not held arrive in the cycle in which it
  // moves into P2, so they are taken straight from the port.
  assign read_flags = (ctl_valid && ctl_seq == read_seq) ? ctl_flags : table_flags[read_seq[3:0]];

  // MISMATCH RECORD
  logic [ENTRIES-1:0] mismatched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatched <= '0;
    end
    else begin
      if (clear_valid) begin
        mismatched[clear_seq[3:0]] <= 1'b0;
      end
      if (mark_valid) begin
        mismatched[mark_seq[3:0]] <= 1'b1;
      end
    end
  end

  assign read_mismatched = mismatched[read_seq[3:0]];

endmodule

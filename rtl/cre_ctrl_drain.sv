// Drain and clear sequencer with the result credits and flit headers.
module cre_ctrl_drain
  import cre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // ISSUED OPERATION
  input  logic                   hdr_valid,
  input  logic                   hdr_drain,
  input  logic                   hdr_clear,

  // GROUP TABLE
  input  logic [GROUPS-1:0]      drain_ready,
  input  logic [GROUPS-1:0]      clear_ready,
  input  logic [GROUPS-1:0]      group_pending,
  input  logic [GROUPS-1:0][6:0] group_length,
  input  logic [GROUPS-1:0]      group_poison,
  input  logic [GROUPS-1:0]      group_overflow,
  input  logic                   settle_needed,
  input  logic                   settled,
  input  logic                   hold,                 // a register write is in progress
  output logic                   sequence_start,
  output logic [GROUP_BITS-1:0]  start_group,
  output logic                   start_drain,
  output logic                   sequence_finish,
  output logic [GROUP_BITS-1:0]  finish_group,
  output logic                   finish_drain,

  // REQUEST TO THE ALIGNER
  output logic                   ctl_drain_valid,
  output logic [SLOT_BITS-1:0]   ctl_drain_slot,
  output logic                   ctl_drain_clear,

  // RESULT HEADER AND CREDITS
  input  logic                   credit_pulse,
  output logic                   out_valid,
  output logic [GROUP_BITS-1:0]  out_group,
  output logic [WORD_BITS-1:0]   out_word,
  output logic                   out_last,
  output logic                   out_poison,
  output logic                   out_overflow,

  // DRAINED WORDS LEAVING THE LANES
  input  logic                   sts_drain_valid,
  output logic [GROUPS-1:0]      reopen,

  output logic [7:0]             credit_count,
  output logic                   event_credit_overflow
);

  localparam int INDEX_BITS = $clog2(GROUPS);
  localparam int OFFSET_BITS = $clog2(WORDS);

  // SEQUENCE
  logic                  active;
  logic                  clear_mode;
  logic [INDEX_BITS-1:0] group;
  logic [WORD_BITS-1:0]  word;
  logic [6:0]            last_word;
  logic                  issued;
  logic                  last;

  assign issued = hdr_valid & (hdr_drain | hdr_clear) & ctl_drain_valid;
  assign last = {1'b0, word} == last_word;

  // CREDITS
  logic       credit;
  logic       spend;
  logic [7:0] credit_next;

  always_ff @(posedge clk)
    if (!rst_n)
      credit <= 1'b0;
    else
      credit <= credit_pulse;

  assign spend = issued & ~clear_mode;
  assign event_credit_overflow = credit & ~spend & &credit_count;

  always_comb
    if (credit && !spend && !(&credit_count))
      credit_next = credit_count + 8'd1;
    else if (!credit && spend)
      credit_next = credit_count - 8'd1;
    else
      credit_next = credit_count;

  always_ff @(posedge clk)
    if (!rst_n)
      credit_count <= '0;
    else
      credit_count <= credit_next;

  // SELECT
  // The lowest group index wins. A drain starts only with a credit in hand,
  // so that a clear never waits behind a drain that has not started. Once a
  // drain has started, every clear waits until its last word has issued,
  // also while it waits for credits.
  logic [GROUPS-1:0]     candidate;
  logic [INDEX_BITS-1:0] chosen;
  logic                  found;
  logic                  selected;
  logic [INDEX_BITS-1:0] selected_group;
  logic                  selected_drain;
  logic                  busy;

  assign candidate = (drain_ready & {GROUPS{credit_count != 8'd0}}) | clear_ready;

  always_comb begin
    chosen = '0;
    found = 1'b0;
    for (int g = GROUPS - 1; g >= 0; g--)
      if (candidate[g]) begin
        chosen = INDEX_BITS'(g);
        found = 1'b1;
      end
  end

  always_ff @(posedge clk)
    if (!rst_n)
      selected <= 1'b0;
    else
      selected <= ~active & ~hold & found;

  always_ff @(posedge clk) begin
    selected_group <= chosen;
    selected_drain <= drain_ready[chosen];
  end

  // START
  // The choice is a cycle old. No update joins the chosen group's round
  // meanwhile, since the group is full or closing, and credits and completion
  // cannot fall. A register write that could change the group holds the
  // choice itself.
  assign busy = group_pending[selected_group];
  assign sequence_start = selected & ~active & ~hold & ~busy;
  assign start_group = GROUP_BITS'(selected_group);
  assign start_drain = selected_drain;
  assign sequence_finish = issued & last;
  assign finish_group = GROUP_BITS'(group);
  assign finish_drain = ~clear_mode;

  always_ff @(posedge clk)
    if (!rst_n)
      active <= 1'b0;
    else if (sequence_start)
      active <= 1'b1;
    else if (sequence_finish)
      active <= 1'b0;

  always_ff @(posedge clk)
    if (sequence_start) begin
      group <= selected_group;
      word <= '0;
      clear_mode <= ~start_drain;
      last_word <= group_length[selected_group] - 7'd1;
    end
    else if (issued) begin
      word <= word + WORD_BITS'(1);
    end

  // REQUEST
  // A request stays up until it is issued. Credits only rise while a drain
  // waits, so a raised drain request never falls before its issue. The first
  // request waits until the updates issued before the start are written.
  always_ff @(posedge clk)
    if (!rst_n)
      ctl_drain_valid <= 1'b0;
    else if (sequence_start)
      ctl_drain_valid <= ~settle_needed;
    else if (sequence_finish)
      ctl_drain_valid <= 1'b0;
    else if (active && (issued || !ctl_drain_valid))
      ctl_drain_valid <= settled && (clear_mode || credit_next != 8'd0);

  always_ff @(posedge clk)
    if (!rst_n) begin
      ctl_drain_slot <= '0;
      ctl_drain_clear <= 1'b0;
    end
    else if (sequence_start) begin
      ctl_drain_slot <= SLOT_BITS'({selected_group, OFFSET_BITS'(0)});
      ctl_drain_clear <= ~start_drain;
    end
    else if (issued) begin
      ctl_drain_slot <= ctl_drain_slot + SLOT_BITS'(1);
    end

  // RESULT HEADER
  // Three stages carry the header from the issue to the out_ register at t+4.
  localparam int HEADER_STAGES = 3;

  logic [HEADER_STAGES-1:0]                  header_valid;
  logic [HEADER_STAGES-1:0][INDEX_BITS-1:0]  header_group;
  logic [HEADER_STAGES-1:0][WORD_BITS-1:0]   header_word;
  logic [HEADER_STAGES-1:0]                  header_last;
  logic [HEADER_STAGES-1:0]                  header_poison;
  logic [HEADER_STAGES-1:0]                  header_overflow;

  always_ff @(posedge clk)
    if (!rst_n)
      header_valid <= '0;
    else
      header_valid <= {header_valid[HEADER_STAGES-2:0], spend};

  always_ff @(posedge clk) begin
    header_group <= {header_group[HEADER_STAGES-2:0], group};
    header_word <= {header_word[HEADER_STAGES-2:0], word};
    header_last <= {header_last[HEADER_STAGES-2:0], last};
    header_poison <= {header_poison[HEADER_STAGES-2:0], group_poison[group]};
    header_overflow <= {header_overflow[HEADER_STAGES-2:0], group_overflow[group]};
  end

  logic [INDEX_BITS-1:0] out_index;

  assign out_group = GROUP_BITS'(out_index);

  always_ff @(posedge clk)
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_index <= '0;
      out_word <= '0;
      out_last <= 1'b0;
      out_poison <= 1'b0;
      out_overflow <= 1'b0;
    end
    else begin
      out_valid <= header_valid[HEADER_STAGES-1];
      out_index <= header_group[HEADER_STAGES-1] & {INDEX_BITS{header_valid[HEADER_STAGES-1]}};
      out_word <= header_word[HEADER_STAGES-1] & {WORD_BITS{header_valid[HEADER_STAGES-1]}};
      out_last <= header_last[HEADER_STAGES-1] & header_valid[HEADER_STAGES-1];
      out_poison <= header_poison[HEADER_STAGES-1] & header_valid[HEADER_STAGES-1];
      out_overflow <= header_overflow[HEADER_STAGES-1] & header_valid[HEADER_STAGES-1];
    end

  // OUTSTANDING HEADERS
  // Drains never pass each other, so the next word that lane 0 drives belongs
  // to the oldest header sent. A lane hold delays the words but not the
  // headers, and at most four are outstanding, as in the top's result FIFO.
  localparam int OUTSTANDING = 4;
  localparam int POINTER_BITS = $clog2(OUTSTANDING);

  logic [OUTSTANDING-1:0]                 outstanding_last;
  logic [OUTSTANDING-1:0][INDEX_BITS-1:0] outstanding_group;
  logic [POINTER_BITS-1:0]                write_pointer;
  logic [POINTER_BITS-1:0]                read_pointer;
  logic [POINTER_BITS:0]                  fill;
  logic [GROUPS-1:0]                      reopen_armed;

  always_ff @(posedge clk)
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end
    else begin
      write_pointer <= write_pointer + POINTER_BITS'(out_valid);
      read_pointer <= read_pointer + POINTER_BITS'(sts_drain_valid);
      fill <= fill + (POINTER_BITS + 1)'(out_valid) - (POINTER_BITS + 1)'(sts_drain_valid);
    end

  always_ff @(posedge clk)
    if (out_valid) begin
      outstanding_last[write_pointer] <= out_last;
      outstanding_group[write_pointer] <= out_index;
    end

  // REOPENING
  // The group is decoded from registers, so the late lane input only gates
  // the result. The reopening lands with the flit on the result pins.
  always_comb
    for (int g = 0; g < GROUPS; g++)
      reopen_armed[g] = outstanding_last[read_pointer] && outstanding_group[read_pointer] == INDEX_BITS'(g);

  assign reopen = reopen_armed & {GROUPS{sts_drain_valid}};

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

  a_outstanding_room : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(out_valid && !sts_drain_valid) || fill < (POINTER_BITS + 1)'(OUTSTANDING));
  a_header_before_word : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !sts_drain_valid || fill != '0);

endmodule

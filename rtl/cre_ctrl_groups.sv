// Group table with its states, counts, sticky flags and write tracking.
module cre_ctrl_groups
  import cre_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // ISSUED OPERATION
  input  logic                            hdr_valid,
  input  logic                            hdr_drain,
  input  logic                            hdr_clear,
  input  logic [SEQ_BITS-1:0]             hdr_seq,
  input  logic [GROUP_BITS-1:0]           hdr_group,
  input  logic [WORD_BITS-1:0]            hdr_word,

  // LOOKUP FOR THE ISSUED OPERATION
  output logic                            lookup_open,
  output logic                            lookup_epoch,
  output logic                            lookup_length_ok,
  output logic [63:0]                     lookup_mask,

  // HEADER STAGE AND COMPLETION
  input  logic                            header_update,
  input  logic [SEQ_BITS-1:0]             header_seq,
  input  logic [GROUP_BITS-1:0]           header_group,
  input  logic                            header_member,
  input  logic                            complete_valid,
  input  logic [GROUP_BITS-1:0]           complete_group,

  // LANE REPORTS
  input  logic                            ctl_squash,
  input  logic [LANES-1:0]                sts_wvalid,
  input  logic [LANES*SEQ_BITS-1:0]       sts_wseq,
  input  logic [LANES-1:0]                sts_overflow,
  input  logic [LANES-1:0]                sts_poison,
  input  logic [LANES-1:0]                sts_uncorrectable,
  input  logic [LANES-1:0]                sts_drain_poison,
  output logic                            event_squash,
  output logic                            event_uncorrectable,
  output logic [3:0]                      event_poison_count,
  output logic                            replay_running,

  // DRAIN AND CLEAR SEQUENCER
  output logic [GROUPS-1:0]               drain_ready,
  output logic [GROUPS-1:0]               clear_ready,
  output logic [GROUPS-1:0]               group_pending,
  output logic [GROUPS-1:0][6:0]          group_length,
  output logic [GROUPS-1:0]               group_poison,
  output logic [GROUPS-1:0]               group_overflow,
  output logic                            settle_needed,   // a sequence starting now must wait for writes
  output logic                            settled,         // the started sequence may issue
  input  logic                            sequence_start,
  input  logic [GROUP_BITS-1:0]           start_group,
  input  logic                            start_drain,
  input  logic                            sequence_finish,
  input  logic [GROUP_BITS-1:0]           finish_group,
  input  logic                            finish_drain,
  input  logic [GROUPS-1:0]               reopen,          // last flit of a drain leaves

  // REGISTER ACCESS
  input  logic                            access_valid,
  input  logic                            access_write,
  input  logic [GROUP_BITS-1:0]           access_group,
  input  logic [1:0]                      access_register,
  input  logic [31:0]                     access_data,
  output logic [31:0]                     access_read_data,
  output logic                            access_refused,

  output logic [2*GROUPS-1:0]             ctl_type,
  output logic [GROUPS-1:0]               ctl_epoch
);

  localparam int INDEX_BITS = $clog2(GROUPS);
  localparam int SEQUENCES = 1 << SEQ_BITS;

  localparam logic [1:0] REGISTER_MASK_LOW = 2'd0;
  localparam logic [1:0] REGISTER_MASK_HIGH = 2'd1;
  localparam logic [1:0] REGISTER_CONTROL = 2'd2;

  // TABLE
  logic [GROUPS-1:0][63:0]            mask;
  logic [GROUPS-1:0][6:0]             length;
  logic [GROUPS-1:0][1:0]             element_type;
  logic [GROUPS-1:0][1:0]             state;
  logic [GROUPS-1:0][6:0]             complete_count;
  logic [GROUPS-1:0]                  poison;
  logic [GROUPS-1:0]                  overflow;
  logic [GROUPS-1:0]                  epoch;           // toggles at every opening
  logic [GROUPS-1:0]                  pending;         // an update issued to the open round is not yet written
  logic [GROUPS-1:0][SEQ_BITS-1:0]    last_seq;
  logic [SEQUENCES-1:0][INDEX_BITS-1:0] seq_group;     // group of each sequence number
  logic [SEQUENCES-1:0]               seq_member;      // the update belongs to its group's open round

  // LOOKUP
  logic [INDEX_BITS-1:0] lookup_index;

  assign lookup_index = hdr_group[INDEX_BITS-1:0];
  assign lookup_mask = mask[lookup_index];
  assign lookup_open = state[lookup_index] == STATE_OPEN;
  assign lookup_epoch = epoch[lookup_index];
  assign lookup_length_ok = {1'b0, hdr_word} < length[lookup_index];

  // REGISTER ACCESS
  logic [INDEX_BITS-1:0] access_index;
  logic [63:0]           access_mask;
  logic [1:0]            access_state;
  logic                  open_request;
  logic                  open_allowed;
  logic                  perform;
  logic [31:0]           reset_data;

  assign access_index = access_group[INDEX_BITS-1:0];
  assign access_mask = mask[access_index];
  assign access_state = state[access_index];
  assign open_request = access_data[12];
  assign open_allowed = |access_mask && access_data[6:0] != 7'd0 && access_data[6:0] <= 7'(WORDS) && access_data[9:8] != 2'd3;

  always_comb begin
    access_refused = 1'b0;
    if (access_valid && access_write)
      case (access_register)
        REGISTER_MASK_LOW,
        REGISTER_MASK_HIGH:
          access_refused = access_state != STATE_CLOSED;
        REGISTER_CONTROL:
          if (access_state == STATE_CLOSED)
            access_refused = open_request & ~open_allowed;
          else if (access_state == STATE_OPEN)
            access_refused = open_request;
          else
            access_refused = 1'b1;
        default:
          access_refused = 1'b0;
      endcase
  end

  assign perform = access_valid & access_write & ~access_refused;

  always_comb begin
    case (access_register)
      REGISTER_MASK_LOW:
        access_read_data = access_mask[31:0];
      REGISTER_MASK_HIGH:
        access_read_data = access_mask[63:32];
      REGISTER_CONTROL:
        access_read_data = {19'd0, access_state == STATE_OPEN || access_state == STATE_DRAINING, 2'd0,
                            element_type[access_index], 1'b0, length[access_index]};
      default:
        access_read_data = {14'd0, overflow[access_index], poison[access_index], 1'b0,
                            complete_count[access_index], 6'd0, access_state};
    endcase
  end

  // STAGED WRITES
  // A write is decided in the access cycle and lands one cycle later, so the
  // refusal logic stays off the clock gate enables. The bridge holds the
  // write data in its register until then.
  logic                  commit_mask_low;
  logic                  commit_mask_high;
  logic                  commit_control;
  logic                  commit_open;
  logic                  commit_close;
  logic [INDEX_BITS-1:0] commit_index;

  always_ff @(posedge clk)
    if (!rst_n) begin
      commit_mask_low <= 1'b0;
      commit_mask_high <= 1'b0;
      commit_control <= 1'b0;
      commit_open <= 1'b0;
      commit_close <= 1'b0;
    end
    else begin
      commit_mask_low <= perform && access_register == REGISTER_MASK_LOW;
      commit_mask_high <= perform && access_register == REGISTER_MASK_HIGH;
      commit_control <= perform && access_register == REGISTER_CONTROL && access_state == STATE_CLOSED;
      commit_open <= perform && access_register == REGISTER_CONTROL && access_state == STATE_CLOSED && open_request;
      commit_close <= perform && access_register == REGISTER_CONTROL && access_state == STATE_OPEN;
    end

  always_ff @(posedge clk)
    commit_index <= access_index;

  // Gated banks take their reset through the data, with the gate held open in reset.
  assign reset_data = access_data & {32{rst_n}};

  // ISSUE TRACKING
  logic [GROUPS-1:0] issue_update;

  always_comb
    for (int g = 0; g < GROUPS; g++)
      issue_update[g] = hdr_valid && !hdr_drain && !hdr_clear && hdr_group[INDEX_BITS-1:0] == INDEX_BITS'(g);

  // LANE REPORTS
  logic                  report_valid;
  logic [SEQ_BITS-1:0]   report_seq;
  logic                  report_overflow;
  logic                  report_poison;
  logic [LANES-1:0]      report_uncorrectable;
  logic [LANES-1:0]      report_stored;
  logic [LANES-1:0]      report_drain;
  logic                  squash;
  logic [INDEX_BITS-1:0] report_index;
  logic                  report_member;

  always_ff @(posedge clk)
    if (!rst_n) begin
      report_valid <= 1'b0;
      report_overflow <= 1'b0;
      report_poison <= 1'b0;
      report_uncorrectable <= '0;
      report_stored <= '0;
      report_drain <= '0;
      squash <= 1'b0;
    end
    else begin
      report_valid <= sts_wvalid[0];
      report_overflow <= |(sts_overflow & sts_wvalid);
      report_poison <= |(sts_poison & sts_wvalid);
      report_uncorrectable <= sts_uncorrectable & sts_wvalid;
      report_stored <= sts_poison & ~sts_uncorrectable & sts_wvalid;
      report_drain <= sts_drain_poison;
      squash <= ctl_squash;
    end

  always_ff @(posedge clk)
    report_seq <= sts_wseq[SEQ_BITS-1:0];

  assign report_index = seq_group[report_seq];
  assign report_member = seq_member[report_seq];
  assign event_squash = squash;
  assign event_uncorrectable = |report_uncorrectable;

  always_comb begin
    event_poison_count = '0;
    for (int lane = 0; lane < LANES; lane++)
      event_poison_count = event_poison_count + 4'(report_stored[lane]) + 4'(report_drain[lane]);
  end

  // REPLAY STATUS
  // A replay ends once the youngest update issued before it has been written.
  logic [SEQ_BITS-1:0] youngest_seq;
  logic [SEQ_BITS-1:0] replay_seq;

  always_ff @(posedge clk)
    if (|issue_update)
      youngest_seq <= hdr_seq;

  always_ff @(posedge clk)
    if (!rst_n)
      replay_running <= 1'b0;
    else if (squash)
      replay_running <= 1'b1;
    else if (report_valid && report_seq == replay_seq)
      replay_running <= 1'b0;

  always_ff @(posedge clk)
    if (squash)
      replay_seq <= youngest_seq;

  // SETTLING
  // A drain or clear sequence issues its first operation only once every
  // update issued before its start has been written. The flags of its round
  // are then complete, and no update of that round is written after the
  // round ends. Updates issued once it has started are dropped as closed.
  logic                any_issue;
  logic                outstanding;
  logic                youngest_written;
  logic                settling;
  logic [SEQ_BITS-1:0] settle_seq;

  assign any_issue = |issue_update;
  assign youngest_written = report_valid && report_seq == youngest_seq;

  always_ff @(posedge clk)
    if (!rst_n)
      outstanding <= 1'b0;
    else if (any_issue)
      outstanding <= 1'b1;
    else if (youngest_written)
      outstanding <= 1'b0;

  assign settle_needed = any_issue || (outstanding && !youngest_written);

  always_ff @(posedge clk)
    if (sequence_start)
      settle_seq <= any_issue ? hdr_seq : youngest_seq;

  always_ff @(posedge clk)
    if (!rst_n)
      settling <= 1'b0;
    else if (sequence_start)
      settling <= settle_needed;
    else if (report_valid && report_seq == settle_seq)
      settling <= 1'b0;

  assign settled = !settling || (report_valid && report_seq == settle_seq);

  // SEQUENCE TO GROUP AND ROUND
  for (genvar s = 0; s < SEQUENCES; s++) begin : g_sequence
    logic                  sequence_clock;
    logic [INDEX_BITS-1:0] entry;
    logic                  member;

    cre_clock_gate u_gate (
      .clk         (clk),
      .enable      (header_update && header_seq == SEQ_BITS'(s)),
      .test_enable (scan_en),
      .gated_clk   (sequence_clock)
    );

    always_ff @(posedge sequence_clock) begin
      entry <= header_group[INDEX_BITS-1:0];
      member <= header_member;
    end

    assign seq_group[s] = entry;
    assign seq_member[s] = member;
  end

  // PER GROUP
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic target;
    logic mask_low_clock;
    logic mask_high_clock;
    logic control_clock;
    logic write_mask_low;
    logic write_mask_high;
    logic write_control;
    logic start;
    logic finish;
    logic [31:0] mask_low;
    logic [31:0] mask_high;
    logic [6:0]  group_words;
    logic [1:0]  group_type;
    logic        full;
    logic        round_issue;
    logic        round_report;

    assign target = commit_index == INDEX_BITS'(g);
    assign write_mask_low = commit_mask_low & target;
    assign write_mask_high = commit_mask_high & target;
    assign write_control = commit_control & target;
    assign start = sequence_start && start_group[INDEX_BITS-1:0] == INDEX_BITS'(g);
    assign finish = sequence_finish && finish_group[INDEX_BITS-1:0] == INDEX_BITS'(g);

    // CONFIGURATION
    cre_clock_gate u_gate_mask_low (
      .clk         (clk),
      .enable      (write_mask_low | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (mask_low_clock)
    );

    cre_clock_gate u_gate_mask_high (
      .clk         (clk),
      .enable      (write_mask_high | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (mask_high_clock)
    );

    cre_clock_gate u_gate_control (
      .clk         (clk),
      .enable      (write_control | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (control_clock)
    );

    always_ff @(posedge mask_low_clock)
      mask_low <= reset_data;

    always_ff @(posedge mask_high_clock)
      mask_high <= reset_data;

    always_ff @(posedge control_clock) begin
      group_words <= reset_data[6:0];
      group_type <= reset_data[9:8];
    end

    assign mask[g] = {mask_high, mask_low};
    assign length[g] = group_words;
    assign element_type[g] = group_type;

    // STATE
    // A drained group stays DRAINING until lane 0 drives its last word, and
    // opens as that flit reaches the result pins.
    always_ff @(posedge clk)
      if (!rst_n)
        state[g] <= STATE_CLOSED;
      else if (reopen[g])
        state[g] <= STATE_OPEN;
      else if (finish && !finish_drain)
        state[g] <= STATE_CLOSED;
      else if (start && start_drain)
        state[g] <= STATE_DRAINING;
      else if (commit_open && target)
        state[g] <= STATE_OPEN;
      else if (commit_close && target)
        state[g] <= STATE_CLOSING;

    // EPOCH
    always_ff @(posedge clk)
      if (!rst_n)
        epoch[g] <= 1'b0;
      else if (reopen[g] || (commit_open && target))
        epoch[g] <= ~epoch[g];

    // COUNT AND FLAGS
    // Updates dropped as closed belong to no round and set no flag. Every
    // other update is written before its round's drain or clear issues.
    assign full = complete_count[g] == length[g];
    assign round_report = report_valid && report_index == INDEX_BITS'(g) && report_member;

    always_ff @(posedge clk)
      if (!rst_n || reopen[g] || (finish && !finish_drain) || (commit_open && target)) begin
        complete_count[g] <= '0;
        poison[g] <= 1'b0;
        overflow[g] <= 1'b0;
      end
      else begin
        if (complete_valid && complete_group[INDEX_BITS-1:0] == INDEX_BITS'(g))
          complete_count[g] <= complete_count[g] + 7'd1;
        if (round_report && report_poison)
          poison[g] <= 1'b1;
        if (round_report && report_overflow)
          overflow[g] <= 1'b1;
      end

    // PENDING WRITES
    // Only updates issued while the group is open and not yet full count. Every
    // later update is dropped, so a stream of them cannot hold a drain or a
    // close. Lanes write in issue order and fewer than 64 updates are in
    // flight, so a report of the last sequence number closes the writes.
    assign round_issue = issue_update[g] && state[g] == STATE_OPEN && !full;

    always_ff @(posedge clk)
      if (!rst_n)
        pending[g] <= 1'b0;
      else if (round_issue)
        pending[g] <= 1'b1;
      else if (report_valid && report_seq == last_seq[g])
        pending[g] <= 1'b0;

    always_ff @(posedge clk)
      if (round_issue)
        last_seq[g] <= hdr_seq;

    // SEQUENCER REQUESTS
    assign drain_ready[g] = state[g] == STATE_OPEN && complete_count[g] == length[g] && !pending[g];
    assign clear_ready[g] = state[g] == STATE_CLOSING && !pending[g];
    assign group_pending[g] = pending[g];
    assign group_length[g] = length[g];
    assign group_poison[g] = poison[g];
    assign group_overflow[g] = overflow[g];
    assign ctl_type[2*g+:2] = element_type[g];
    assign ctl_epoch[g] = epoch[g];
  end

endmodule

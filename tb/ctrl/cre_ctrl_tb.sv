// Unit testbench of the slot controller against a reference model of the specification.
module cre_ctrl_tb;
  import cre_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_HALF = 444;        // 888 ps
  localparam int BUS_HALF = 1250;        // 2.5 ns
  localparam int SEQUENCES = 1 << SEQ_BITS;
  localparam int SWEEP_CYCLES = 256;

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_ERR_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDRESS_INJECT = 12'h018;
  localparam logic [11:0] ADDRESS_COUNTER = 12'h020;

  localparam int COUNT_CORRECTED = 0;
  localparam int COUNT_UNCORRECTABLE = 1;
  localparam int COUNT_POISON = 2;
  localparam int COUNT_DUPLICATE = 3;
  localparam int COUNT_MASK = 4;
  localparam int COUNT_LENGTH = 5;
  localparam int COUNT_CLOSED = 6;
  localparam int COUNT_MALFORMED = 7;
  localparam int COUNT_RESULTS = 8;
  localparam int COUNT_UPDATES = 9;
  localparam int COUNTERS = 10;

  localparam int BIT_CORRECTED = 0;
  localparam int BIT_UNCORRECTABLE = 1;
  localparam int BIT_POISON = 2;
  localparam int BIT_DUPLICATE = 3;
  localparam int BIT_MASK = 4;
  localparam int BIT_LENGTH = 5;
  localparam int BIT_CLOSED = 6;
  localparam int BIT_MALFORMED = 7;
  localparam int BIT_REFUSED = 8;
  localparam int BIT_CREDIT_OVERFLOW = 9;
  localparam int BIT_RESULT_OVERFLOW = 10;
  localparam int BIT_COUNTER_SATURATED = 11;
  localparam int ERRORS = 12;
  localparam logic [31:0] ERRORS_ALL = 32'h0000_0FFF;

  function automatic logic [11:0] group_address(int group, int register_index);
    return 12'(32'h100 + 16 * group + 4 * register_index);
  endfunction

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CORE_HALF) clk = ~clk;
  always #(BUS_HALF) hclk = ~hclk;

  // DUT PORTS
  logic                      hdr_valid = 1'b0;
  logic                      hdr_drain = 1'b0;
  logic                      hdr_clear = 1'b0;
  logic [SEQ_BITS-1:0]       hdr_seq = '0;
  logic [SLOT_BITS-1:0]      hdr_slot = '0;
  logic [GROUP_BITS-1:0]     hdr_group = '0;
  logic [WORD_BITS-1:0]      hdr_word = '0;
  logic [1:0]                hdr_use = '0;
  logic [CHILD_BITS-1:0]     hdr_child0 = '0;
  logic [CHILD_BITS-1:0]     hdr_child1 = '0;
  logic [1:0]                hdr_malformed = '0;
  logic [1:0]                hdr_epoch = '0;
  logic                      ctl_valid;
  logic [SEQ_BITS-1:0]       ctl_seq;
  logic                      ctl_first;
  logic [1:0]                ctl_drop;
  logic [LANES-1:0]          ctl_inject_predict;
  logic [LANES-1:0]          ctl_inject_store;
  logic                      ctl_inject_persist;
  logic                      ctl_ready;
  logic [2*GROUPS-1:0]       ctl_type;
  logic [GROUPS-1:0]         ctl_epoch;
  logic                      ctl_drain_valid;
  logic [SLOT_BITS-1:0]      ctl_drain_slot;
  logic                      ctl_drain_clear;
  logic                      ctl_squash = 1'b0;
  logic [LANES-1:0]          sts_wvalid = '0;
  logic [LANES*SEQ_BITS-1:0] sts_wseq = '0;
  logic [LANES-1:0]          sts_overflow = '0;
  logic [LANES-1:0]          sts_poison = '0;
  logic [LANES-1:0]          sts_uncorrectable = '0;
  logic [LANES-1:0]          sts_drain_poison = '0;
  logic                      sts_drain_valid = 1'b0;
  logic                      out_valid;
  logic [GROUP_BITS-1:0]     out_group;
  logic [WORD_BITS-1:0]      out_word;
  logic                      out_last;
  logic                      out_poison;
  logic                      out_overflow;
  logic                      credit_pulse = 1'b0;
  logic                      ahb_hsel = 1'b0;
  logic [11:0]               ahb_haddr = '0;
  logic [1:0]                ahb_htrans = '0;
  logic                      ahb_hwrite = 1'b0;
  logic [2:0]                ahb_hsize = 3'd2;
  logic [2:0]                ahb_hburst = '0;
  logic [3:0]                ahb_hprot = '0;
  logic [31:0]               ahb_hwdata = '0;
  logic [31:0]               ahb_hrdata;
  logic                      ahb_hreadyout;
  logic                      ahb_hresp;
  logic                      irq_error;
  logic [3:0]                scan_out;

  cre_slot_ctrl dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (4'b0000),
    .scan_out           (scan_out),
    .hdr_valid          (hdr_valid),
    .hdr_drain          (hdr_drain),
    .hdr_clear          (hdr_clear),
    .hdr_seq            (hdr_seq),
    .hdr_slot           (hdr_slot),
    .hdr_group          (hdr_group),
    .hdr_word           (hdr_word),
    .hdr_use            (hdr_use),
    .hdr_child0         (hdr_child0),
    .hdr_child1         (hdr_child1),
    .hdr_malformed      (hdr_malformed),
    .hdr_epoch          (hdr_epoch),
    .ctl_valid          (ctl_valid),
    .ctl_seq            (ctl_seq),
    .ctl_first          (ctl_first),
    .ctl_drop           (ctl_drop),
    .ctl_inject_predict (ctl_inject_predict),
    .ctl_inject_store   (ctl_inject_store),
    .ctl_inject_persist (ctl_inject_persist),
    .ctl_ready          (ctl_ready),
    .ctl_type           (ctl_type),
    .ctl_epoch          (ctl_epoch),
    .ctl_drain_valid    (ctl_drain_valid),
    .ctl_drain_slot     (ctl_drain_slot),
    .ctl_drain_clear    (ctl_drain_clear),
    .ctl_squash         (ctl_squash),
    .sts_wvalid         (sts_wvalid),
    .sts_wseq           (sts_wseq),
    .sts_overflow       (sts_overflow),
    .sts_poison         (sts_poison),
    .sts_uncorrectable  (sts_uncorrectable),
    .sts_drain_poison   (sts_drain_poison),
    .sts_drain_valid    (sts_drain_valid),
    .out_valid          (out_valid),
    .out_group          (out_group),
    .out_word           (out_word),
    .out_last           (out_last),
    .out_poison         (out_poison),
    .out_overflow       (out_overflow),
    .credit_pulse       (credit_pulse),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .irq_error          (irq_error)
  );

  // RESULTS
  int checks = 0;
  int failures = 0;

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endfunction

  // REFERENCE MODEL
  typedef struct {
    logic [63:0] mask;
    int          length;
    int          element_type;
    int          state;
    int          complete;
    bit          poison;
    bit          overflow;
    bit          epoch;           // toggles at every opening
    int          unreported;      // updates issued while OPEN and not complete, not yet written
    int          eligible_cycles; // cycles the group has waited for its sequence
  } group_model_t;

  typedef struct {
    bit [3:0] overflow;
    bit [3:0] poison;
    bit [3:0] uncorrectable;
  } report_plan_t;

  typedef struct {
    int          due;
    int          seq;
    bit          first;
    bit [1:0]    drop;
    bit [3:0]    predict;
    bit [3:0]    store;
    bit          persist;
  } flag_expect_t;

  typedef struct {
    int due;
    int group;
    int word;
    bit last;
    bit poison;
    bit overflow;
  } header_expect_t;

  typedef struct {
    int       due;
    int       seq;
    int       group;
    bit       awaited;        // counted in the group's unreported updates
    bit       in_round;       // an operand was not dropped as closed
    bit       epoch;          // the round's epoch at issue
    bit [3:0] overflow;
    bit [3:0] poison;
    bit [3:0] uncorrectable;
  } report_t;

  typedef struct {
    int           group;
    int           word;
    int           use_bits;
    int           child0;
    int           child1;
    bit [1:0]     epoch;          // taken when the flit is accepted
    report_plan_t plan;
  } update_t;

  typedef struct {
    int       due;
    int       group;
    bit       last;
    bit [3:0] poison;
  } drained_word_t;

  group_model_t   model_group[GROUPS];
  logic [63:0]    model_bitmap[SLOTS];
  int             model_count[COUNTERS];
  bit [ERRORS-1:0] model_error_status;
  int             model_inject_count;
  int             model_inject_lane;
  bit             model_inject_store;
  bit             model_inject_persist;
  int             model_credits;
  int             epoch_drops;             // operands of an open group dropped for their epoch
  int             sequence_group = -1;
  bit             sequence_clear;
  int             sequence_word;
  bit             request_seen;
  bit             first_request;   // the started sequence has not yet requested
  int             issued_updates;
  int             reported_updates;
  int             settle_target;   // updates issued up to the sequence's start
  int             drained_flits[$];   // group * 256 + word of each drain, in issue order
  int             cleared_words[$];

  flag_expect_t   flag_queue[$];
  header_expect_t header_queue[$];
  report_t        report_queue[$];
  drained_word_t  drained_words[$];
  report_plan_t   issued_plans[$];
  update_t        update_queue[$];

  // TEST CONTROLS
  int             edge_count = 0;
  int             credits_to_give = 0;
  bit             aligner_hold = 1'b0;
  bit             updates_held = 1'b0;     // the aligner issues drains and clears only
  bit             words_held = 1'b0;       // the lanes hold their drained words
  int             word_delay_limit = 0;    // random extra cycles before a drained word
  bit [3:0]       next_drain_poison = '0;
  int             access_count = 0;      // core-side register accesses
  int             hdr_ops_issued = 0;

  function automatic void model_core_reset();
    for (int g = 0; g < GROUPS; g++) begin
      model_group[g].mask = '0;
      model_group[g].length = 0;
      model_group[g].element_type = 0;
      model_group[g].state = STATE_CLOSED;
      model_group[g].complete = 0;
      model_group[g].poison = 1'b0;
      model_group[g].overflow = 1'b0;
      model_group[g].epoch = 1'b0;
      model_group[g].unreported = 0;
      model_group[g].eligible_cycles = 0;
    end
    for (int s = 0; s < SLOTS; s++)
      model_bitmap[s] = '0;
    for (int i = 0; i < COUNTERS; i++)
      model_count[i] = 0;
    model_error_status = '0;
    model_inject_count = 0;
    model_inject_lane = 0;
    model_inject_store = 1'b0;
    model_inject_persist = 1'b0;
    model_credits = 0;
    sequence_group = -1;
    request_seen = 1'b0;
    first_request = 1'b0;
    issued_updates = 0;
    reported_updates = 0;
    flag_queue.delete();
    header_queue.delete();
    report_queue.delete();
    drained_words.delete();
  endfunction

  function automatic void count_event(int counter, int amount, int error_bit);
    if (amount == 0)
      return;
    model_count[counter] = model_count[counter] + amount;
    if (model_count[counter] > 65535) begin
      model_count[counter] = 65535;
      model_error_status[BIT_COUNTER_SATURATED] = 1'b1;
    end
    if (error_bit >= 0)
      model_error_status[error_bit] = 1'b1;
  endfunction

  function automatic bit group_complete(int g);
    return model_group[g].complete == model_group[g].length;
  endfunction

  // Admission of one update, as the interface document orders the checks.
  function automatic void model_update(int seq, int slot, int use_bits, int child0, int child1, bit [1:0] epoch,
                                       int current);
    int           g;
    int           word;
    logic [63:0]  old_bitmap;
    logic [63:0]  new_bitmap;
    flag_expect_t expect_flags;
    int           child;
    report_plan_t plan;
    report_t      report;

    g = slot / WORDS;
    word = slot % WORDS;
    old_bitmap = model_bitmap[slot];
    new_bitmap = old_bitmap;
    report.awaited = model_group[g].state == STATE_OPEN && !group_complete(g);
    report.in_round = 1'b0;
    report.epoch = model_group[g].epoch;
    expect_flags.due = current + 3;
    expect_flags.seq = seq;
    expect_flags.first = old_bitmap == '0;
    expect_flags.drop = 2'b11;
    for (int k = 0; k < 2; k++) begin
      child = k == 0 ? child0 : child1;
      if (!use_bits[k])
        continue;
      if (model_group[g].state != STATE_OPEN || epoch[k] != model_group[g].epoch) begin
        count_event(COUNT_CLOSED, 1, BIT_CLOSED);
        if (model_group[g].state == STATE_OPEN)
          epoch_drops++;
        continue;
      end
      report.in_round = 1'b1;
      if (word >= model_group[g].length)
        count_event(COUNT_LENGTH, 1, BIT_LENGTH);
      else if (!model_group[g].mask[child])
        count_event(COUNT_MASK, 1, BIT_MASK);
      else if (new_bitmap[child])
        count_event(COUNT_DUPLICATE, 1, BIT_DUPLICATE);
      else begin
        new_bitmap[child] = 1'b1;
        expect_flags.drop[k] = 1'b0;
      end
    end
    if ((new_bitmap & model_group[g].mask) == model_group[g].mask && (old_bitmap & model_group[g].mask) != model_group[g].mask)
      model_group[g].complete++;
    model_bitmap[slot] = new_bitmap;
    expect_flags.predict = '0;
    expect_flags.store = '0;
    expect_flags.persist = 1'b0;
    if (model_inject_count > 0) begin
      if (model_inject_store)
        expect_flags.store[model_inject_lane] = 1'b1;
      else
        expect_flags.predict[model_inject_lane] = 1'b1;
      expect_flags.persist = model_inject_persist;
      model_inject_count--;
    end
    flag_queue.push_back(expect_flags);
    count_event(COUNT_UPDATES, 1, -1);
    if (report.awaited)
      model_group[g].unreported++;

    plan = issued_plans.pop_front();
    report.due = current + 10;
    report.seq = seq;
    report.group = g;
    report.overflow = plan.overflow;
    report.poison = plan.poison;
    report.uncorrectable = plan.uncorrectable;
    report_queue.push_back(report);
    issued_updates++;
  endfunction

  function automatic void model_drain(int slot, bit clear, int current);
    int             g;
    int             word;
    header_expect_t header;
    drained_word_t  drained;

    g = slot / WORDS;
    word = slot % WORDS;
    check(sequence_group == g, $sformatf("drain or clear of slot %0d outside a sequence (group %0d)", slot, sequence_group));
    check(clear == sequence_clear, "drain or clear kind differs from the sequence");
    check(word == sequence_word, $sformatf("group %0d word %0d issued, word %0d expected", g, word, sequence_word));
    model_bitmap[slot] = '0;
    if (!clear) begin
      check(model_credits > 0, "drain issued without a credit");
      model_credits--;
      header.due = current + 4;
      header.group = g;
      header.word = word;
      header.last = word == model_group[g].length - 1;
      header.poison = model_group[g].poison;
      header.overflow = model_group[g].overflow;
      header_queue.push_back(header);
      drained_flits.push_back(g * 256 + word);
      // Words leave lane 0 in drain order, at t+5 or later under a lane hold.
      drained.due = current + 5 + $urandom_range(0, word_delay_limit);
      if (drained_words.size() > 0 && drained.due <= drained_words[$].due)
        drained.due = drained_words[$].due + 1;
      drained.group = g;
      drained.last = header.last;
      drained.poison = next_drain_poison;
      drained_words.push_back(drained);
      next_drain_poison = '0;
    end
    else begin
      cleared_words.push_back(g * 256 + word);
    end
    sequence_word++;
    if (sequence_word == model_group[g].length) begin
      // A drained group stays DRAINING until its last word leaves the lanes.
      if (clear) begin
        model_group[g].state = STATE_CLOSED;
        model_group[g].complete = 0;
        model_group[g].poison = 1'b0;
        model_group[g].overflow = 1'b0;
      end
      sequence_group = -1;
    end
  endfunction

  // The last word of a drain leaves lane 0, and the group opens its next round.
  function automatic void model_reopen(int g);
    check(model_group[g].state == STATE_DRAINING, $sformatf("group %0d reopens from state %0d", g, model_group[g].state));
    model_group[g].state = STATE_OPEN;
    model_group[g].complete = 0;
    model_group[g].poison = 1'b0;
    model_group[g].overflow = 1'b0;
    model_group[g].epoch = ~model_group[g].epoch;
  endfunction

  // A register write as the core performs it, with the refusal rules of the group
  // registers. Without commit it only decides whether the write is refused.
  function automatic bit model_write(logic [11:0] address, logic [31:0] data, bit commit);
    int g;
    int register_index;
    int length;

    if (address[11:8] == 4'd0) begin
      if (!commit)
        return 1'b0;
      case (address)
        ADDRESS_ERR_STATUS:
          model_error_status = model_error_status & ~data[ERRORS-1:0];
        ADDRESS_INJECT: begin
          model_inject_lane = int'(data[1:0]);
          model_inject_store = data[2];
          model_inject_persist = data[3];
          model_inject_count = int'(data[7:4]);
        end
        default:
          if (address >= ADDRESS_COUNTER && address < ADDRESS_COUNTER + 4 * COUNTERS)
            model_count[(address - ADDRESS_COUNTER) / 4] = 0;
      endcase
      return 1'b0;
    end
    g = (int'(address) - 32'h100) / 16;
    register_index = int'(address[3:2]);
    if (g >= GROUPS || register_index == 3)
      return 1'b0;
    length = int'(data[6:0]);
    if (!commit) begin
      case (model_group[g].state)
        STATE_CLOSED:
          return register_index == 2 && data[12] &&
                 (model_group[g].mask == '0 || length == 0 || length > WORDS || data[9:8] == 2'd3);
        STATE_OPEN:
          return register_index != 2 || data[12];
        default:
          return 1'b1;
      endcase
    end
    case (model_group[g].state)
      STATE_CLOSED:
        if (register_index == 0)
          model_group[g].mask[31:0] = data;
        else if (register_index == 1)
          model_group[g].mask[63:32] = data;
        else if (data[12] && (model_group[g].mask == '0 || length == 0 || length > WORDS || data[9:8] == 2'd3))
          return 1'b1;
        else begin
          model_group[g].length = length;
          model_group[g].element_type = int'(data[9:8]);
          if (data[12]) begin
            model_group[g].state = STATE_OPEN;
            model_group[g].epoch = ~model_group[g].epoch;
            model_group[g].complete = 0;
            model_group[g].poison = 1'b0;
            model_group[g].overflow = 1'b0;
          end
        end
      STATE_OPEN:
        if (register_index == 2 && !data[12])
          model_group[g].state = STATE_CLOSING;
        else
          return 1'b1;
      default:
        return 1'b1;
    endcase
    return 1'b0;
  endfunction

  // CYCLE MODEL
  // One block runs at each falling edge, between the rising edges that the DUT
  // uses. It checks what the DUT shows, then drives what the DUT takes at the
  // next rising edge, called edge_count here. Test code drives 100 ps after a
  // rising edge, so nothing changes at an edge.
  int       bank_history[7];
  bit       ignore_request;
  int       seq_counter;

  // RESULT OVERFLOW
  // Bit 10 is set by a header with overflow. It is applied after the
  // register write of the same cycle, so that a set meets a clear as the
  // specification says: the bit stays set. A read of ERR_STATUS takes the
  // model's value of its EXECUTE cycle, so every read of bit 10 is exact.
  bit       result_overflow_now;
  bit [ERRORS-1:0] error_status_at_read;
  int       set_meets_clear = 0;           // overflow headers in the APPLY cycle of a clear of bit 10
  int       clear_after_set = 0;           // clears of bit 10 applied in the cycle after such a header
  bit       result_overflow_last;

  // DIRECT EVENTS
  // The counter test drives squashes and malformed flits from the cycle
  // model, which then owns ctl_squash and hdr_malformed. The controller
  // counts an event driven at one falling edge at the second rising edge
  // after it, and the model counts it at the falling edge just before that
  // one, after the register write of the cycle. A clear of its counter then
  // keeps it, and a clear of bit 11 does not win over it. A trigger drives
  // its events a given number of cycles after the EXECUTE cycle of the next
  // register access, from -1 (the cycle before) on, so that they land in
  // its APPLY cycle at offset 0.
  typedef struct {
    int due;
    int counter;
    int amount;
    int error_bit;
  } direct_event_t;

  bit              direct_drive = 1'b0;
  int              squash_cycles = 0;        // cycles with a squash still to drive
  int              malformed_flits = 0;      // malformed flits still to drive, two a cycle
  direct_event_t   direct_events[$];
  bit              trigger_armed = 1'b0;
  bit              trigger_started = 1'b0;
  int              trigger_offset;
  int              trigger_wait;
  bit              trigger_squash;
  int              trigger_malformed;
  bit              request_before = 1'b0;
  int              saturation_meets_clear = 0;      // saturating events in the APPLY cycle of a clear of bit 11
  int              clear_meets_saturation = 0;      // saturating events in the APPLY cycle of a clear of their counter

  always @(negedge clk) begin
    edge_count++;
    if (!rst_n) begin
      model_core_reset();
      for (int i = 0; i < 7; i++)
        bank_history[i] = -1;
      ignore_request = 1'b0;
      seq_counter = 0;
      hdr_valid <= 1'b0;
      sts_wvalid <= '0;
      sts_drain_poison <= '0;
      sts_drain_valid <= 1'b0;
      issued_plans.delete();
      direct_events.delete();
    end
    else begin
      result_overflow_now = 1'b0;
      sample_outputs();
      observe_requests();
      drive_aligner();
      observe_start();
      watch_direct_events();
      apply_register_write();
      apply_result_overflow();
      apply_direct_events();
      drive_lanes();
      drive_direct_events();
      watch_sequencer();
    end
    drive_credits();
  end

  task automatic sample_outputs();
    flag_expect_t   flags;
    header_expect_t header;

    // Only a four-state simulator can see an unknown here.
    check(!$isunknown({ctl_valid, ctl_seq, ctl_first, ctl_drop, ctl_inject_predict, ctl_inject_store, ctl_inject_persist,
                       ctl_ready, ctl_type, ctl_epoch, ctl_drain_valid, ctl_drain_slot, ctl_drain_clear,
                       out_valid, out_group, out_word, out_last, out_poison, out_overflow, scan_out}),
          "a control output of the core clock is unknown after reset");

    for (int g = 0; g < GROUPS; g++)
      check(ctl_epoch[g] == model_group[g].epoch, $sformatf("ctl_epoch[%0d] is %0b, expected %0b", g, ctl_epoch[g], model_group[g].epoch));

    if (flag_queue.size() > 0 && flag_queue[0].due == edge_count) begin
      flags = flag_queue.pop_front();
      check(ctl_valid == 1'b1, "ctl_valid missing at t+3");
      check(ctl_seq == SEQ_BITS'(flags.seq), $sformatf("ctl_seq %0d, expected %0d", ctl_seq, flags.seq));
      check(ctl_first == flags.first, $sformatf("ctl_first %0b, expected %0b (seq %0d)", ctl_first, flags.first, flags.seq));
      check(ctl_drop == flags.drop, $sformatf("ctl_drop %b, expected %b (seq %0d)", ctl_drop, flags.drop, flags.seq));
      check(ctl_inject_predict == flags.predict, $sformatf("ctl_inject_predict %b, expected %b", ctl_inject_predict, flags.predict));
      check(ctl_inject_store == flags.store, $sformatf("ctl_inject_store %b, expected %b", ctl_inject_store, flags.store));
      check(ctl_inject_persist == flags.persist, "ctl_inject_persist differs");
    end
    else begin
      check(ctl_valid == 1'b0, "ctl_valid without an update at t+3");
    end

    if (header_queue.size() > 0 && header_queue[0].due == edge_count) begin
      header = header_queue.pop_front();
      check(out_valid == 1'b1, "out_valid missing at t+4");
      check(out_group == GROUP_BITS'(header.group), $sformatf("out_group %0d, expected %0d", out_group, header.group));
      check(out_word == WORD_BITS'(header.word), $sformatf("out_word %0d, expected %0d", out_word, header.word));
      check(out_last == header.last, "out_last differs");
      check(out_poison == header.poison, $sformatf("out_poison %0b, expected %0b", out_poison, header.poison));
      check(out_overflow == header.overflow, $sformatf("out_overflow %0b, expected %0b", out_overflow, header.overflow));
      count_event(COUNT_RESULTS, 1, -1);
      result_overflow_now = header.overflow;
    end
    else begin
      check(out_valid == 1'b0, "out_valid without a drain at t+4");
    end

    if (dut.u_bridge_core.execute)
      access_count++;
    if (dut.u_bridge_core.execute && !dut.u_bridge_core.execute_write
        && {dut.u_bridge_core.execute_address, 2'b00} == ADDRESS_ERR_STATUS)
      error_status_at_read = model_error_status;
  endtask

  task automatic apply_result_overflow();
    bit clearing;

    clearing = dut.u_bridge_core.apply && dut.u_bridge_core.execute_write
               && {dut.u_bridge_core.execute_address, 2'b00} == ADDRESS_ERR_STATUS
               && dut.u_bridge_core.execute_write_data[BIT_RESULT_OVERFLOW];
    if (result_overflow_now && clearing)
      set_meets_clear++;
    if (result_overflow_last && clearing)
      clear_after_set++;
    if (result_overflow_now)
      model_error_status[BIT_RESULT_OVERFLOW] = 1'b1;
    result_overflow_last = result_overflow_now;
  endtask

  // Saturating events that land with a clear of bit 11 or of their counter.
  task automatic watch_direct_events();
    logic [11:0] address;
    bit          writing;
    bit          saturating;

    address = {dut.u_bridge_core.execute_address, 2'b00};
    writing = dut.u_bridge_core.apply && dut.u_bridge_core.execute_write;
    foreach (direct_events[i])
      if (direct_events[i].due == edge_count) begin
        saturating = model_count[direct_events[i].counter] + direct_events[i].amount > 65535;
        if (saturating && writing && address == ADDRESS_ERR_STATUS
            && dut.u_bridge_core.execute_write_data[BIT_COUNTER_SATURATED])
          saturation_meets_clear++;
        if (saturating && writing && address == ADDRESS_COUNTER + 12'(4 * direct_events[i].counter))
          clear_meets_saturation++;
      end
  endtask

  task automatic apply_direct_events();
    while (direct_events.size() > 0 && direct_events[0].due == edge_count) begin
      count_event(direct_events[0].counter, direct_events[0].amount, direct_events[0].error_bit);
      void'(direct_events.pop_front());
    end
  endtask

  task automatic drive_direct_events();
    bit squash;
    int malformed;

    if (!direct_drive)
      return;
    // The synchronized request rises in the cycle before EXECUTE.
    if (trigger_armed && !trigger_started && dut.u_bridge_core.request && !request_before) begin
      trigger_started = 1'b1;
      trigger_wait = 1 + trigger_offset;
    end
    request_before = dut.u_bridge_core.request;
    squash = squash_cycles > 0;
    malformed = malformed_flits > 1 ? 2 : malformed_flits;
    if (trigger_started && trigger_wait == 0) begin
      squash = squash || trigger_squash;
      malformed = malformed + trigger_malformed;
      trigger_armed = 1'b0;
      trigger_started = 1'b0;
    end
    else if (trigger_started) begin
      trigger_wait--;
    end
    if (squash_cycles > 0)
      squash_cycles--;
    malformed_flits = malformed_flits - (malformed_flits > 1 ? 2 : malformed_flits);
    ctl_squash <= squash;
    hdr_malformed <= malformed == 2 ? 2'b11 : malformed == 1 ? 2'b01 : 2'b00;
    if (squash)
      direct_events.push_back('{due: edge_count + 1, counter: COUNT_CORRECTED, amount: 1, error_bit: BIT_CORRECTED});
    if (malformed > 0)
      direct_events.push_back('{due: edge_count + 1, counter: COUNT_MALFORMED, amount: malformed, error_bit: BIT_MALFORMED});
  endtask

  // A sequence starts at the edge after the sequencer's start is seen here,
  // and the updates issued up to that edge see the group as it was. Its first
  // request waits until all of them have been written.
  task automatic observe_start();
    int g;

    if (dut.sequence_start) begin
      g = int'(dut.start_group);
      check(sequence_group < 0, "a sequence starts while another runs");
      if (!dut.start_drain) begin
        check(model_group[g].state == STATE_CLOSING, $sformatf("clear of group %0d which is not CLOSING", g));
      end
      else begin
        check(model_group[g].state == STATE_OPEN && group_complete(g), $sformatf("drain of group %0d before it is complete", g));
        check(model_credits > 0, "drain started without a credit");
        model_group[g].state = STATE_DRAINING;
      end
      check(model_group[g].unreported == 0, $sformatf("group %0d sequence before its updates were written", g));
      for (int lower = 0; lower < g; lower++)
        check(model_group[lower].eligible_cycles < 4, $sformatf("group %0d started while lower group %0d waited", g, lower));
      sequence_group = g;
      sequence_clear = !dut.start_drain;
      sequence_word = 0;
      settle_target = issued_updates;
      first_request = 1'b1;
    end
  endtask

  task automatic observe_requests();
    if (ctl_drain_valid && first_request) begin
      check(int'(ctl_drain_slot) % WORDS == 0, "a sequence starts at a word other than 0");
      check(ctl_drain_clear == sequence_clear, "the first request differs from the sequence's kind");
      check(reported_updates >= settle_target,
            $sformatf("group %0d requests before the updates issued ahead of its start were written", sequence_group));
      first_request = 1'b0;
    end
    request_seen = ctl_drain_valid;
    if (ctl_drain_valid) begin
      check(sequence_group >= 0, "request outside a sequence");
      check(int'(ctl_drain_slot) == sequence_group * WORDS + sequence_word, "request slot differs from the next word");
    end
  endtask

  // A write is decided in the core's EXECUTE cycle and lands at the end of APPLY.
  bit write_refused;

  task automatic apply_register_write();
    if (dut.u_bridge_core.execute && dut.u_bridge_core.execute_write) begin
      write_refused = model_write({dut.u_bridge_core.execute_address, 2'b00}, dut.u_bridge_core.execute_write_data, 1'b0);
      if (write_refused)
        model_error_status[BIT_REFUSED] = 1'b1;
    end
    if (dut.u_bridge_core.apply && dut.u_bridge_core.execute_write && !write_refused)
      void'(model_write({dut.u_bridge_core.execute_address, 2'b00}, dut.u_bridge_core.execute_write_data, 1'b1));
  endtask

  task automatic drive_lanes();
    report_t       report;
    drained_word_t drained;

    sts_wvalid <= '0;
    sts_overflow <= '0;
    sts_poison <= '0;
    sts_uncorrectable <= '0;
    if (report_queue.size() > 0 && report_queue[0].due <= edge_count && !aligner_hold) begin
      report = report_queue.pop_front();
      sts_wvalid <= 4'hF;
      sts_wseq <= {4{SEQ_BITS'(report.seq)}};
      sts_overflow <= report.overflow;
      sts_poison <= report.poison | report.uncorrectable;
      sts_uncorrectable <= report.uncorrectable;
      reported_updates++;
      if (report.awaited)
        model_group[report.group].unreported--;
      // An update of a round is written before the round's drain or clear
      // issues, and only such an update flags its group.
      if (report.in_round)
        check(model_group[report.group].state != STATE_CLOSED && model_group[report.group].epoch == report.epoch,
              $sformatf("update %0d of group %0d written after its round ended", report.seq, report.group));
      if (report.in_round && model_group[report.group].state != STATE_CLOSED
          && model_group[report.group].epoch == report.epoch) begin
        if (|report.overflow)
          model_group[report.group].overflow = 1'b1;
        if (|(report.poison | report.uncorrectable))
          model_group[report.group].poison = 1'b1;
      end
      count_event(COUNT_UNCORRECTABLE, int'(|report.uncorrectable), BIT_UNCORRECTABLE);
      count_event(COUNT_POISON, $countones(report.poison & ~report.uncorrectable), BIT_POISON);
    end

    sts_drain_valid <= 1'b0;
    sts_drain_poison <= '0;
    if (drained_words.size() > 0 && drained_words[0].due <= edge_count && !words_held) begin
      drained = drained_words.pop_front();
      sts_drain_valid <= 1'b1;
      sts_drain_poison <= drained.poison;
      count_event(COUNT_POISON, $countones(drained.poison), BIT_POISON);
      if (drained.last)
        model_reopen(drained.group);
    end
  endtask

  // The aligner: drains and clears first, one cycle of rest after each, and the bank rule.
  task automatic drive_aligner();
    bit      issue;
    bit      special;
    int      slot;
    int      bank;
    update_t update;

    issue = 1'b0;
    special = 1'b0;
    slot = 0;
    if (ctl_ready && !aligner_hold) begin
      if (ctl_drain_valid && !ignore_request) begin
        special = 1'b1;
        issue = 1'b1;
        slot = int'(ctl_drain_slot);
      end
      else if (update_queue.size() > 0 && !updates_held) begin
        update = update_queue[0];
        issue = 1'b1;
        slot = update.group * WORDS + update.word;
      end
    end
    bank = slot % 2;
    if (issue && bank_history[6] == bank)
      issue = 1'b0;
    ignore_request = issue && special;

    for (int i = 6; i > 0; i--)
      bank_history[i] = bank_history[i-1];
    bank_history[0] = issue ? bank : -1;

    hdr_valid <= issue;
    hdr_drain <= issue && special && !ctl_drain_clear;
    hdr_clear <= issue && special && ctl_drain_clear;
    hdr_slot <= SLOT_BITS'(slot);
    if (issue && special)
      model_drain(slot, ctl_drain_clear, edge_count);
    if (issue && !special) begin
      issued_plans.push_back(update.plan);
      model_update(seq_counter, slot, update.use_bits, update.child0, update.child1, update.epoch, edge_count);
    end
    if (issue) begin
      hdr_seq <= SEQ_BITS'(seq_counter);
      seq_counter = (seq_counter + 1) % SEQUENCES;
      hdr_ops_issued++;
    end
    if (issue && !special) begin
      void'(update_queue.pop_front());
      hdr_group <= GROUP_BITS'(update.group);
      hdr_word <= WORD_BITS'(update.word);
      hdr_use <= 2'(update.use_bits);
      hdr_child0 <= CHILD_BITS'(update.child0);
      hdr_child1 <= CHILD_BITS'(update.child1);
      hdr_epoch <= update.epoch;
    end
    else begin
      // Drains carry no meaningful header fields besides the slot.
      hdr_group <= GROUP_BITS'($urandom);
      hdr_word <= WORD_BITS'($urandom);
      hdr_use <= 2'($urandom);
      hdr_child0 <= CHILD_BITS'($urandom);
      hdr_child1 <= CHILD_BITS'($urandom);
      hdr_epoch <= 2'($urandom);
    end
  endtask

  // Every group that may run its sequence must get it soon.
  task automatic watch_sequencer();
    bit eligible;

    for (int g = 0; g < GROUPS; g++) begin
      eligible = model_group[g].unreported == 0 &&
                 ((model_group[g].state == STATE_OPEN && group_complete(g) && model_credits > 0) ||
                  model_group[g].state == STATE_CLOSING);
      if (eligible && sequence_group < 0)
        model_group[g].eligible_cycles++;
      else
        model_group[g].eligible_cycles = 0;
      check(model_group[g].eligible_cycles < 40, $sformatf("group %0d waits for its sequence", g));
    end
  endtask

  task automatic drive_credits();
    if (credits_to_give > 0) begin
      credit_pulse <= 1'b1;
      credits_to_give--;
      if (!rst_n)
        return;
      if (model_credits == 255)
        model_error_status[BIT_CREDIT_OVERFLOW] = 1'b1;
      else
        model_credits++;
    end
    else begin
      credit_pulse <= 1'b0;
    end
  endtask

  // AHB-LITE MASTER

  // Bus outputs are sampled at the falling edge before the rising edge that takes them.
  bit          sampled_ready;
  bit          sampled_response;
  logic [31:0] sampled_read_data;

  time         bus_aligned_at = 0;
  bit          bus_start_now = 1'b0;   // present the next address phase at once

  always @(negedge hclk)
    if (hresetn)
      check(!$isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata, irq_error}), "a bus output is unknown after reset");

  task automatic bus_edge();
    @(negedge hclk);
    sampled_ready = ahb_hreadyout;
    sampled_response = ahb_hresp;
    sampled_read_data = ahb_hrdata;
    @(posedge hclk);
    #100;
    bus_aligned_at = $time;
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit error);
    bit previous_ready;
    bit previous_response;
    bit abandoned;
    int waits;

    if ($time != bus_aligned_at && !bus_start_now)
      bus_cycles(1);
    bus_start_now = 1'b0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    // The bus is idle here, so the next rising edge takes the address phase.
    bus_cycles(1);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    previous_ready = 1'b1;
    previous_response = 1'b0;
    abandoned = 1'b0;
    waits = 0;
    forever begin
      bus_edge();
      abandoned = abandoned | !hresetn;
      if (sampled_ready)
        break;
      previous_ready = sampled_ready;
      previous_response = sampled_response;
      waits++;
      if (waits > 200) begin
        check(1'b0, $sformatf("AHB access to 0x%03x never completes", address));
        break;
      end
    end
    read_data = sampled_read_data;
    error = sampled_response;
    // A bus reset abandons the transfer, and its answer means nothing.
    if (!abandoned && error)
      check(!previous_ready && previous_response, "ERROR response not in two cycles");
    else if (!abandoned)
      check(waits > 0, "OKAY without a wait state");
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] read_data;
    bit          error;

    ahb_transfer(1'b1, address, data, 3'd2, read_data, error);
    check(error == expect_error, $sformatf("write 0x%03x = 0x%08x answered %s", address, data, error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error);
    bit error;

    ahb_transfer(1'b0, address, '0, 3'd2, data, error);
    check(error == expect_error, $sformatf("read 0x%03x answered %s", address, error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] compare_mask);
    logic [31:0] data;

    ahb_read(address, data, 1'b0);
    check((data & compare_mask) == (expected & compare_mask),
          $sformatf("read 0x%03x = 0x%08x, expected 0x%08x", address, data, expected));
  endtask

  // COMMON TASKS
  task automatic core_cycles(int count);
    repeat (count) begin
      @(posedge clk);
      #100;
    end
  endtask

  task automatic bus_cycles(int count);
    repeat (count) begin
      @(posedge hclk);
      #100;
      bus_aligned_at = $time;
    end
  endtask

  task automatic set_core_reset(bit value);
    core_cycles(1);
    rst_n = value;
  endtask

  task automatic core_reset(int cycles);
    set_core_reset(1'b0);
    core_cycles(cycles);
    set_core_reset(1'b1);
  endtask

  task automatic wait_ready();
    int waited;

    waited = 0;
    while (!ctl_ready) begin
      core_cycles(1);
      waited++;
      if (waited > 2 * SWEEP_CYCLES) begin
        check(1'b0, "ctl_ready never rises");
        break;
      end
    end
  endtask

  task automatic open_group(int g, logic [63:0] mask, int length, int element_type);
    ahb_write(group_address(g, 0), mask[31:0], 1'b0);
    ahb_write(group_address(g, 1), mask[63:32], 1'b0);
    ahb_write(group_address(g, 2), 32'h1000 | (element_type << 8) | length, 1'b0);
  endtask

  task automatic send(int g, int word, int use_bits, int child0, int child1);
    send_plan(g, word, use_bits, child0, child1, '{default: '0});
  endtask

  // An update whose write report carries the planned flags, a bit for each lane.
  // Both flits take the group's epoch now, as the top does at the pins. Two
  // flits of one child are never paired: stream 0 goes first, then stream 1.
  task automatic send_plan(int g, int word, int use_bits, int child0, int child1, report_plan_t plan);
    bit [1:0] epoch;

    epoch = {2{model_group[g].epoch}};
    if (use_bits == 3 && child0 == child1) begin
      queue_update(g, word, 1, child0, 0, epoch, plan);
      queue_update(g, word, 2, 0, child1, epoch, '{default: '0});
    end
    else begin
      queue_update(g, word, use_bits, child0, child1, epoch, plan);
    end
  endtask

  task automatic queue_update(int g, int word, int use_bits, int child0, int child1, bit [1:0] epoch, report_plan_t plan);
    update_t update;

    update.group = g;
    update.word = word;
    update.use_bits = use_bits;
    update.child0 = child0;
    update.child1 = child1;
    update.epoch = epoch;
    update.plan = plan;
    check(g < GROUPS && word < WORDS, "the bench sends a header the aligner would discard");
    check(!(use_bits == 3 && child0 == child1), "the bench pairs two flits of one child");
    update_queue.push_back(update);
  endtask

  task automatic wait_idle();
    int waited;
    int quiet;

    waited = 0;
    quiet = 0;
    while (quiet < 40) begin
      core_cycles(1);
      if (update_queue.size() > 0 || report_queue.size() > 0 || flag_queue.size() > 0 ||
          header_queue.size() > 0 || drained_words.size() > 0 || sequence_group >= 0 || ctl_drain_valid || hdr_valid ||
          squash_cycles > 0 || malformed_flits > 0 || direct_events.size() > 0 || trigger_armed)
        quiet = 0;
      else
        quiet++;
      waited++;
      if (waited > 20000) begin
        check(1'b0, "traffic never drains");
        break;
      end
    end
  endtask

  // Waits for the updates in flight, not for a drain that waits for credits.
  task automatic wait_traffic();
    int quiet;

    quiet = 0;
    while (quiet < 20) begin
      core_cycles(1);
      if (update_queue.size() > 0 || report_queue.size() > 0 || flag_queue.size() > 0 || hdr_valid)
        quiet = 0;
      else
        quiet++;
    end
  endtask

  task automatic wait_state(int g, int state);
    logic [31:0] data;
    int          tries;

    tries = 0;
    do begin
      ahb_read(group_address(g, 3), data, 1'b0);
      tries++;
    end while (int'(data[1:0]) != state && tries < 100);
    check(int'(data[1:0]) == state, $sformatf("group %0d never reaches state %0d", g, state));
  endtask

  task automatic check_counters();
    logic [31:0] data;

    wait_idle();
    for (int i = 0; i < COUNTERS; i++) begin
      ahb_read(ADDRESS_COUNTER + 12'(4 * i), data, 1'b0);
      check(int'(data) == model_count[i], $sformatf("counter %0d reads %0d, model %0d", i, data, model_count[i]));
    end
    ahb_read(ADDRESS_ERR_STATUS, data, 1'b0);
    check(data[ERRORS-1:0] == model_error_status, $sformatf("ERR_STATUS 0x%03x, model 0x%03x", data[ERRORS-1:0], model_error_status));
  endtask

  task automatic clear_status();
    for (int i = 0; i < COUNTERS; i++)
      ahb_write(ADDRESS_COUNTER + 12'(4 * i), 32'h0, 1'b0);
    ahb_write(ADDRESS_ERR_STATUS, ERRORS_ALL, 1'b0);
  endtask

  task automatic start_both();
    set_core_reset(1'b0);
    bus_cycles(1);
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    bus_cycles(4);
    set_core_reset(1'b1);
    bus_cycles(1);
    hresetn = 1'b1;
    wait_ready();
    bus_cycles(6);
  endtask

  // TESTS
  `include "cre_ctrl_tests.svh"

  // WATCHDOG AND RUN
  initial begin
    string test;

    if (!$value$plusargs("test=%s", test))
      test = "all";
    start_both();
    run_tests(test);
    core_cycles(10);
    $display("%0d operations issued, %0d core register accesses", hdr_ops_issued, access_count);
    $display("model counters: duplicate %0d, mask %0d, length %0d, closed %0d (%0d by epoch), results %0d, updates %0d; %0d flits and %0d clears in the last test",
             model_count[COUNT_DUPLICATE], model_count[COUNT_MASK], model_count[COUNT_LENGTH], model_count[COUNT_CLOSED],
             epoch_drops, model_count[COUNT_RESULTS], model_count[COUNT_UPDATES], drained_flits.size(), cleared_words.size());
    $display("%0d checks, %0d failures", checks, failures);
    if (failures == 0 && checks > 0)
      $display("CTRL TB PASS");
    else
      $fatal(1, "CTRL TB FAIL");
    $finish;
  end

  initial begin
    #(2000 * 1000 * 1000);
    $fatal(1, "watchdog expired");
  end

endmodule

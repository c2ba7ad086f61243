// Self-checking top-level testbench that plays the reference model's cases against the engine.
module afton_cre_tb;
  import cre_pkg::*;

  // RECORDS
  localparam int RECORD_BITS = 648;
  localparam int STIMULUS_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 2048;
  localparam logic [31:0] MAGIC = 32'h4146_5431;
  localparam logic [31:0] NO_INDEX = 32'hFFFF_FFFF;
  localparam logic [7:0] CODE_END = 8'h00;
  localparam logic [7:0] CODE_FLIT = 8'h01;
  localparam logic [7:0] CODE_SYNC = 8'h02;
  localparam logic [7:0] CODE_WAIT = 8'h03;
  localparam logic [7:0] CODE_AHB = 8'h04;
  localparam logic [7:0] CODE_AHB_WAIT = 8'h05;
  localparam logic [7:0] CODE_POLL = 8'h06;
  localparam logic [7:0] CODE_CRESET = 8'h07;
  localparam logic [7:0] CODE_ARBITER = 8'h08;
  localparam logic [7:0] CODE_IRQ = 8'h09;
  localparam logic [7:0] CODE_FIGURES = 8'h0A;
  localparam logic [7:0] CODE_LABEL = 8'h0B;
  localparam logic [7:0] CODE_TEST_MODE = 8'h0C;
  localparam logic [7:0] CODE_FAULT = 8'h0D;
  localparam logic [7:0] CODE_REPEAT = 8'h0E;
  localparam logic [7:0] CODE_HEADER = 8'h7F;

  // TIMING OF THE CHECKS
  localparam int RESET_REACH = 8;                  // cycles for an asserted reset to reach the ports
  localparam int SWEEP_CYCLES = 256;
  localparam int CREDIT_START = 16;                // the arbiter pulses only once the engine's reset has ended
  localparam int ACCESS_TIMEOUT = 600;
  localparam int IRQ_SETTLE = 40;
  localparam int IRQ_RELEASE_LOW = 6;              // bus reset path of four flops, then the cleared synchronizer
  localparam real DRIVE_SKEW = 0.1;                // ns after the rising edge at which the bus master drives
  localparam int MAX_ERRORS = 10;
  localparam int FAULT_REACH = 2;                  // clock edges for a memory to take a flip of its stored word

  // ERR_STATUS BITS 10 AND 11, RESULT OVERFLOW AND COUNTER SATURATION
  localparam logic [11:0] ADDRESS_ERR_STATUS = 12'h010;
  localparam int BIT_RESULT_OVERFLOW = 10;
  localparam int BIT_COUNTER_SATURATED = 11;

  // RESPONSES, CHECKS AND ARBITER MODES
  localparam logic [1:0] EXPECT_OKAY = 2'd0;
  localparam logic [1:0] EXPECT_ERROR = 2'd1;
  localparam logic [1:0] CHECK_NONE = 2'd0;
  localparam logic [1:0] CHECK_EQUAL = 2'd1;
  localparam logic [1:0] CHECK_ONE_OF = 2'd2;
  localparam logic [1:0] CHECK_RANGE = 2'd3;
  localparam int MODE_CONSUME = 0;
  localparam int MODE_HOLD = 1;
  localparam int MODE_SLOW = 2;

  typedef struct packed {
    logic [4:0] group;
    logic [5:0] child;
    logic [5:0] word;
    logic [511:0] data;
  } flit_t;

  typedef struct packed {
    logic [1:0] present;
    logic measured;
    logic prompt;                                  // taken in the first cycle it is offered
    logic offer_timed;
    logic deadline;
    logic [15:0] offer_after;                      // offered once this many result flits were seen
    logic [15:0] taken_before;                     // taken before this result flit is on the pins
    logic [31:0] gap;
    logic [31:0] record;                           // the beat's last record, which result flits name
    flit_t flit0;
    flit_t flit1;
  } beat_t;

  typedef struct packed {
    logic [11:0] address;
    logic write;
    logic [2:0] size;
    logic [2:0] burst;
    logic [3:0] prot;
    logic [1:0] response;
    logic [1:0] check;
    logic at_release;
    logic deselected;
    logic poll;
    logic pipelined;
    logic decides;                                 // its answer decides whether some result flits are sent
    logic live;                                    // bit 10 of ERR_STATUS is held to the result flits seen
    logic at_core_release;                         // starts in the first bus cycle after the next core reset
    logic due;                                     // bit 10 must read set, as the access began
    logic show;                                    // the value read is printed
    logic keep;                                    // the value read is kept for a later read
    logic follows;                                 // bit 11 is set exactly when the kept value is at most limit
    logic [31:0] limit;
    logic [31:0] release_mark;                     // core resets ended when the access was queued
    logic [31:0] wdata;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] alternative;
    logic [31:0] reset_after;
    logic [31:0] reset_length;
    logic [31:0] record;
  } access_t;

  // CLOCKS, RESETS AND PORTS
  real period_ns;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  logic [1:0] stream_valid;
  wire [1:0] stream_ready;
  logic [511:0] stream_data [2];
  logic [4:0] stream_group [2];
  logic [5:0] stream_child [2];
  logic [5:0] stream_word [2];

  wire result_valid;
  wire [511:0] result_data;
  wire [4:0] result_group;
  wire [5:0] result_word;
  wire result_last;
  wire result_poison;
  wire result_overflow;
  logic result_credit;

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire irq_error;

  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  afton_cre dut (
    .clk(clk),
    .rst_n(rst_n),
    .contrib0_valid(stream_valid[0]),
    .contrib0_ready(stream_ready[0]),
    .contrib0_data(stream_data[0]),
    .contrib0_group(stream_group[0]),
    .contrib0_child(stream_child[0]),
    .contrib0_word(stream_word[0]),
    .contrib1_valid(stream_valid[1]),
    .contrib1_ready(stream_ready[1]),
    .contrib1_data(stream_data[1]),
    .contrib1_group(stream_group[1]),
    .contrib1_child(stream_child[1]),
    .contrib1_word(stream_word[1]),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_group(result_group),
    .result_word(result_word),
    .result_last(result_last),
    .result_poison(result_poison),
    .result_overflow(result_overflow),
    .result_credit(result_credit),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq_error(irq_error),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // VERDICT
  int errors;

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors = errors + 1;
    $display("ERROR at %0t ps: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endfunction

  // CASE FILES
  logic [RECORD_BITS-1:0] stimulus [STIMULUS_DEPTH];
  logic [RECORD_BITS-1:0] expected [EXPECT_DEPTH];
  string test_name;
  string cases_folder;
  int record_count;
  int expected_count;
  int watchdog_ns;
  int group_head [32];
  int group_link [EXPECT_DEPTH];
  bit received [EXPECT_DEPTH];
  bit cancelled [EXPECT_DEPTH];

  function automatic string text_of(logic [511:0] data);
    string text = "";
    for (int index = 63; index >= 0; index--) begin
      if (data[8*index +: 8] != 8'd0) begin
        text = {text, string'(data[8*index +: 8])};
      end
    end
    return text;
  endfunction

  function automatic bit load_cases();
    int tail [32];
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      return 0;
    end
    // The cases folder can be named, so that a patched copy of the sources
    // runs its own cases from the project's root.
    if (!$value$plusargs("cases=%s", cases_folder)) begin
      cases_folder = "tests/cases";
    end
    $readmemh({cases_folder, "/", test_name, ".stim.hex"}, stimulus);
    $readmemh({cases_folder, "/", test_name, ".expect.hex"}, expected);
    if (stimulus[0][647:640] != CODE_HEADER || stimulus[0][639:608] != MAGIC
        || expected[0][647:640] != CODE_HEADER || expected[0][639:608] != MAGIC) begin
      fail({"the case files of ", test_name, " in ", cases_folder, " are missing or damaged"});
      return 0;
    end
    if (stimulus[0][607:576] != 32'(GROUPS)) begin
      fail($sformatf("the cases were generated for GROUPS = %0d, the package has %0d; regenerate them",
                     stimulus[0][607:576], GROUPS));
      return 0;
    end
    record_count = int'(stimulus[0][575:544]);
    watchdog_ns = int'(stimulus[0][543:512]);
    expected_count = int'(expected[0][575:544]);
    if (record_count > STIMULUS_DEPTH || expected_count > EXPECT_DEPTH) begin
      fail("the case files are larger than the bench's memories");
      return 0;
    end
    for (int group = 0; group < 32; group++) begin
      group_head[group] = -1;
      tail[group] = -1;
    end
    for (int index = 1; index < expected_count; index++) begin
      int group = int'(expected[index][612:608]);
      group_link[index] = -1;
      received[index] = 1'b0;
      cancelled[index] = 1'b0;
      if (tail[group] < 0) begin
        group_head[group] = index;
      end else begin
        group_link[tail[group]] = index;
      end
      tail[group] = index;
    end
    return 1;
  endfunction

  // CLOCKS
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8888;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever #1.25 hclk = ~hclk;
  end

  // CORE-SIDE STATE
  beat_t beats [$];
  beat_t current;
  logic busy;
  logic presenting;
  logic [1:0] waiting;
  logic [1:0] taken;
  int gap_left;
  int cycle;
  int reset_cycles;
  int assert_cycles;
  int release_cycles;
  logic core_checking;
  int first_accept;
  int last_accept;
  int last_result_cycle;
  int results_received;
  int open_group;
  int arbiter_depth;
  int arbiter_mode;
  int arbiter_delay;
  int occupancy;
  int pending_credits;
  int next_consume;
  logic credit_noise;

  initial begin
    rst_n = 1'b0;
    stream_valid = 2'b00;
    result_credit = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'd0;
    busy = 1'b0;
    presenting = 1'b0;
    waiting = 2'b00;
    taken = 2'b00;
    gap_left = 0;
    cycle = 0;
    reset_cycles = 0;
    assert_cycles = 0;
    release_cycles = 0;
    core_checking = 1'b0;
    first_accept = -1;
    last_accept = -1;
    last_result_cycle = -1;
    results_received = 0;
    open_group = -1;
    arbiter_depth = 0;
    arbiter_mode = MODE_CONSUME;
    arbiter_delay = 1;
    occupancy = 0;
    pending_credits = 0;
    next_consume = 0;
    credit_noise = 1'b0;
    errors = 0;
    for (int stream = 0; stream < 2; stream++) begin
      stream_data[stream] = '0;
      stream_group[stream] = '0;
      stream_child[stream] = '0;
      stream_word[stream] = '0;
    end
  end

  // BIT 10 AROUND THE RESULT FLITS
  // Bit 10 of ERR_STATUS is set when a flit with overflow is issued, a few
  // cycles before it is on the pins, and it reads set by the time the flit
  // is seen. A result flit names the beat whose update made its group
  // complete, so it was issued after that beat was taken. A live read of
  // ERR_STATUS must find bit 10 set once a flit is seen whose beat was taken
  // after the last clear of the bit had ended, and clear when no flit with
  // overflow can have been issued since the last clear began: none seen
  // since, and none outstanding whose beat was taken. A core reset counts as
  // a clear. Elsewhere either value is accepted, and counted.
  realtime beat_taken [int];
  logic clear_known;                               // the last clear is known to have landed
  logic clear_running;
  realtime clear_ended;
  int overflow_seen_since_clear;
  logic bit10_due;
  int core_releases;
  int live_reads [3][2];                           // verdict (clear, set, either) by the value read

  initial begin
    clear_known = 1'b0;
    clear_running = 1'b0;
    clear_ended = 0.0;
    overflow_seen_since_clear = 0;
    bit10_due = 1'b0;
    core_releases = 0;
    for (int verdict = 0; verdict < 3; verdict++) begin
      live_reads[verdict][0] = 0;
      live_reads[verdict][1] = 0;
    end
  end

  function automatic logic clears_bit10(access_t request);
    return request.write && !request.deselected && request.size == 3'd2 && request.address == ADDRESS_ERR_STATUS
           && request.wdata[BIT_RESULT_OVERFLOW];
  endfunction

  function automatic void clear_begins();
    clear_running = 1'b1;
    bit10_due = 1'b0;
    overflow_seen_since_clear = 0;
  endfunction

  function automatic void clear_ends(logic landed);
    clear_running = 1'b0;
    clear_known = landed;
    clear_ended = $realtime;
  endfunction

  function automatic void overflow_flit_seen(int index);
    logic [31:0] trigger = expected[index][543:512];
    overflow_seen_since_clear = overflow_seen_since_clear + 1;
    if (clear_known && !clear_running && trigger != 0 && beat_taken.exists(int'(trigger))
        && beat_taken[int'(trigger)] > clear_ended) begin
      bit10_due = 1'b1;
    end
  endfunction

  function automatic int overflow_outstanding();
    int count = 0;
    for (int index = 1; index < expected_count; index++) begin
      logic [31:0] trigger = expected[index][543:512];
      if (expected[index][626] && !received[index] && (trigger == 0 || beat_taken.exists(int'(trigger)))) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  function automatic void live_check(access_t request, logic [31:0] data);
    int verdict;
    string names [3] = '{"must read clear", "must read set", "either"};
    if (request.due) begin
      verdict = 1;
    end else if (clear_known && !clear_running && overflow_seen_since_clear == 0 && overflow_outstanding() == 0) begin
      verdict = 0;
    end else begin
      verdict = 2;
    end
    live_reads[verdict][data[BIT_RESULT_OVERFLOW]] = live_reads[verdict][data[BIT_RESULT_OVERFLOW]] + 1;
    $display("LIVE record %0d: bit 10 reads %0d (%s)", request.record, data[BIT_RESULT_OVERFLOW], names[verdict]);
    if (verdict == 1 && !data[BIT_RESULT_OVERFLOW]) begin
      fail({describe(request), ": ERR_STATUS bit 10 reads 0 after an overflow flit was seen whose beat was taken after the last clear"});
    end else if (verdict == 0 && data[BIT_RESULT_OVERFLOW]) begin
      fail({describe(request), ": ERR_STATUS bit 10 reads 1, but no overflow flit can have been issued since the last clear"});
    end
  endfunction

  function automatic int next_expected(int group);
    int index = group_head[group];
    while (index >= 0 && cancelled[index]) begin
      index = group_link[index];
    end
    return index;
  endfunction

  function automatic void check_result();
    int group = int'(result_group);
    int index = next_expected(group);
    logic [31:0] fields;
    logic [31:0] after;
    if (open_group >= 0 && open_group != group) begin
      fail($sformatf("result flit of group %0d inside the drain of group %0d", group, open_group));
    end
    open_group = result_last ? -1 : group;
    if (index < 0) begin
      fail($sformatf("unexpected result flit: group %0d word %0d", group, result_word));
      return;
    end
    group_head[group] = group_link[index];
    fields = expected[index][639:608];
    after = expected[index][607:576];
    if (result_word != fields[13:8] || result_last != fields[16] || result_poison != fields[17]
        || result_overflow != fields[18]) begin
      fail($sformatf("result flit %0d of group %0d: word %0d last %0d poison %0d overflow %0d, expected word %0d last %0d poison %0d overflow %0d",
                     index, group, result_word, result_last, result_poison, result_overflow,
                     fields[13:8], fields[16], fields[17], fields[18]));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (result_data[128*lane +: 128] != expected[index][128*lane +: 128]) begin
        fail($sformatf("result flit %0d (group %0d word %0d) lane %0d: %h, expected %h", index, group,
                       result_word, lane, result_data[128*lane +: 128], expected[index][128*lane +: 128]));
      end
    end
    if (after != NO_INDEX && !received[after]) begin
      fail($sformatf("result flit %0d (group %0d word %0d) came before flit %0d", index, group, result_word, after));
    end
    received[index] = 1'b1;
    results_received = results_received + 1;
    last_result_cycle = cycle;
    if (fields[18]) begin
      overflow_flit_seen(index);
    end
  endfunction

  // STREAMS, RESULTS AND EGRESS ARBITER
  always @(posedge clk) begin
    cycle = cycle + 1;

    // RESET WINDOWS
    if (!rst_n) begin
      reset_cycles = reset_cycles + 1;
      assert_cycles = reset_cycles == 1 ? 1 : assert_cycles + 1;
      release_cycles = 0;
      if (reset_cycles >= RESET_REACH) begin
        core_checking = 1'b1;
      end
    end else begin
      reset_cycles = 0;
      assert_cycles = assert_cycles + 1;
      release_cycles = release_cycles + 1;
    end
    if (core_checking && assert_cycles >= RESET_REACH && (!rst_n || release_cycles <= SWEEP_CYCLES)) begin
      if (stream_ready != 2'b00) begin
        fail("a contribution stream is ready during the core reset or the sweep");
      end
      if (result_valid) begin
        fail("a result flit is sent during the core reset or the sweep");
      end
    end

    // ACCEPTED FLITS
    taken = 2'b00;
    for (int stream = 0; stream < 2; stream++) begin
      if (stream_valid[stream] && stream_ready[stream]) begin
        waiting[stream] = 1'b0;
        taken[stream] = 1'b1;
        if (!beat_taken.exists(int'(current.record))) begin
          beat_taken[int'(current.record)] = $realtime;
        end
        if (current.measured) begin
          if (first_accept < 0) begin
            first_accept = cycle;
          end
          last_accept = cycle;
        end
      end else if (stream_valid[stream] && current.prompt) begin
        fail($sformatf("stream %0d did not take a flit in the first cycle it was offered (group %0d word %0d)",
                       stream, stream == 0 ? current.flit0.group : current.flit1.group,
                       stream == 0 ? current.flit0.word : current.flit1.word));
        current.prompt = 1'b0;
      end
    end

    // RESULT FLITS
    if (core_checking && result_valid) begin
      if (occupancy >= arbiter_depth) begin
        fail("a result flit is sent without a credit");
      end
      occupancy = occupancy + 1;
      if (occupancy == 1) begin
        next_consume = cycle + arbiter_delay;
      end
      check_result();
    end

    // TIMED FLITS
    // A flit taken at this edge was transferred in the cycle whose result flit
    // was counted just above, so that flit already counts against its deadline.
    if (taken != 2'b00 && current.deadline && results_received >= int'(current.taken_before)) begin
      fail($sformatf("a flit of group %0d was taken in or after the cycle of result flit %0d; the case needs it earlier",
                     taken[0] ? current.flit0.group : current.flit1.group, current.taken_before));
    end

    // CREDITS
    if (!rst_n) begin
      occupancy = 0;
      pending_credits = 0;
      open_group = -1;
      result_credit <= credit_noise ? ~result_credit : 1'b0;
    end else begin
      if (release_cycles == CREDIT_START) begin
        pending_credits = pending_credits + arbiter_depth;
      end
      if (arbiter_mode != MODE_HOLD && occupancy > 0 && cycle >= next_consume) begin
        occupancy = occupancy - 1;
        pending_credits = pending_credits + 1;
        next_consume = cycle + arbiter_delay;
      end
      result_credit <= pending_credits > 0;
      if (pending_credits > 0) begin
        pending_credits = pending_credits - 1;
      end
    end

    // BEATS
    if (!rst_n) begin
      beats.delete();
      busy = 1'b0;
      presenting = 1'b0;
      waiting = 2'b00;
    end
    if (busy && presenting && waiting == 2'b00) begin
      busy = 1'b0;
      presenting = 1'b0;
    end
    if (!busy && beats.size() > 0) begin
      current = beats.pop_front();
      busy = 1'b1;
      gap_left = int'(current.gap);
    end
    if (busy && !presenting) begin
      if (gap_left != 0) begin
        gap_left = gap_left - 1;
      end else if (!current.offer_timed || results_received >= int'(current.offer_after)) begin
        presenting = 1'b1;
        waiting = current.present;
      end
    end
    stream_valid <= presenting ? waiting : 2'b00;
    stream_data[0] <= current.flit0.data;
    stream_group[0] <= current.flit0.group;
    stream_child[0] <= current.flit0.child;
    stream_word[0] <= current.flit0.word;
    stream_data[1] <= current.flit1.data;
    stream_group[1] <= current.flit1.group;
    stream_child[1] <= current.flit1.child;
    stream_word[1] <= current.flit1.word;
  end

  // AHB-LITE PROTOCOL
  logic data_phase;
  logic error_first;
  int bus_reset_cycles;
  int bus_release_cycles;
  logic bus_checking;

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  initial begin
    data_phase = 1'b0;
    error_first = 1'b0;
    bus_reset_cycles = 0;
    bus_release_cycles = 0;
    bus_checking = 1'b0;
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      bus_reset_cycles = bus_reset_cycles + 1;
      bus_release_cycles = 0;
      if (bus_reset_cycles >= RESET_REACH) begin
        bus_checking = 1'b1;
        if (!ahb_hreadyout || ahb_hresp) begin
          fail("the AHB slave is not idle and OKAY during the bus reset");
        end
        if (irq_error) begin
          fail("irq_error is high during the bus reset");
        end
      end
      data_phase <= 1'b0;
      error_first <= 1'b0;
    end else begin
      bus_reset_cycles = 0;
      bus_release_cycles = bus_release_cycles + 1;

      // The bus reset clears the interrupt's synchronizer, so a pending error
      // shows again only after the reset and the level have crossed it.
      if (bus_checking && !test_mode && bus_release_cycles <= IRQ_RELEASE_LOW && irq_error) begin
        fail($sformatf("irq_error is high %0d hclk cycles after a bus reset, before its synchronizer could pass it",
                       bus_release_cycles));
      end

      if (data_phase) begin
        if (ahb_hresp && !ahb_hreadyout) begin
          if (error_first) begin
            fail("the first cycle of an ERROR response is repeated");
          end
          error_first <= 1'b1;
        end else if (ahb_hresp) begin
          if (!error_first) begin
            fail("an ERROR response lasts one cycle");
          end
          error_first <= 1'b0;
        end else begin
          if (error_first) begin
            fail("an ERROR response is not completed in its second cycle");
          end
          error_first <= 1'b0;
        end
      end else if (bus_checking && (!ahb_hreadyout || ahb_hresp)) begin
        fail("the AHB slave answers outside a transfer");
      end
      if (ahb_hready) begin
        data_phase <= ahb_hsel && ahb_htrans[1];
      end
    end
  end

  // AHB-LITE MASTER
  access_t accesses [$];
  int accesses_queued;
  int accesses_done;
  logic last_error;
  logic last_abandoned;
  logic [31:0] last_rdata;
  logic [31:0] kept_rdata;
  logic bus_release;

  function automatic bit value_matches(access_t request, logic [31:0] data);
    logic [31:0] value = data & request.mask;
    case (request.check)
      CHECK_NONE: return 1'b1;
      CHECK_EQUAL: return value == (request.expected & request.mask);
      CHECK_ONE_OF: return value == (request.expected & request.mask) || value == (request.alternative & request.mask);
      CHECK_RANGE: return value >= request.expected && value <= request.alternative;
      default: return 1'b1;
    endcase
  endfunction

  // A result flit that names an access is sent only if that access ends with
  // ERROR, so an OKAY answer cancels it.
  function automatic void cancel_flits(access_t request);
    for (int index = 1; index < expected_count; index++) begin
      if (expected[index][575:544] == request.record) begin
        if (received[index]) begin
          fail($sformatf("result flit %0d was sent, but %s ended with OKAY", index, describe(request)));
        end else begin
          cancelled[index] = 1'b1;
          received[index] = 1'b1;
          results_received = results_received + 1;
        end
      end
    end
  endfunction

  function automatic string describe(access_t request);
    return $sformatf("record %0d, %s of %03h", request.record, request.write ? "write" : "read", request.address);
  endfunction

  task automatic drive_address(input access_t request);
    ahb_hsel <= !request.deselected;
    ahb_haddr <= request.address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= request.write;
    ahb_hsize <= request.size;
    ahb_hburst <= request.burst;
    ahb_hprot <= request.prot;
  endtask

  task automatic drive_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_haddr <= '0;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'd2;
    ahb_hburst <= '0;
    ahb_hprot <= '0;
  endtask

  task automatic perform(input access_t first_request);
    int cycles;
    logic abandoned;
    logic response;
    logic [31:0] data;
    logic more;
    logic address_taken;
    logic chained;
    access_t request;
    access_t next_request;

    // An access right at a bus release, or one whose address phase overlaps
    // this data phase, follows in the same call, without a recursive call,
    // which the simulator's coroutines do not take.
    request = first_request;
    more = 1'b1;
    address_taken = 1'b0;
    while (more) begin
    more = 1'b0;

    // Inputs change a little after the rising edge, and outputs are sampled
    // at the falling edge before the rising edge that takes them, so that the
    // order in which the simulator runs processes at an edge does not matter.

    // An access at the core release waits for the next core reset to end,
    // and its address phase is the first bus cycle after that.
    if (request.at_core_release) begin
      while (core_releases == int'(request.release_mark)) begin
        @(posedge hclk);
      end
    end

    // ADDRESS PHASE
    if (!address_taken) begin
      #(DRIVE_SKEW);
      drive_address(request);
      request.due = bit10_due;
      if (clears_bit10(request)) begin
        clear_begins();
      end
      @(negedge hclk);
      while (!ahb_hready) begin
        @(negedge hclk);
      end
      @(posedge hclk);
    end
    address_taken = 1'b0;

    // DATA PHASE
    // A pipelined access puts its address phase on the bus at once, and the
    // slave takes it at the edge that ends this data phase.
    #(DRIVE_SKEW);
    chained = request.reset_after == 0 && accesses.size() > 0 && accesses[0].pipelined;
    if (chained) begin
      next_request = accesses.pop_front();
      drive_address(next_request);
      next_request.due = bit10_due;
      if (clears_bit10(next_request)) begin
        clear_begins();
      end
    end else begin
      drive_idle();
    end
    ahb_hwdata <= request.wdata;
    cycles = 0;
    abandoned = 1'b0;
    response = 1'b0;
    data = '0;
    forever begin
      @(negedge hclk);
      cycles = cycles + 1;
      if (request.reset_after != 0 && cycles >= int'(request.reset_after)) begin
        @(posedge hclk);
        abandoned = 1'b1;
        break;
      end
      if (ahb_hready) begin
        response = request.deselected ? 1'b0 : ahb_hresp;
        data = ahb_hrdata;
        @(posedge hclk);
        break;
      end
      if (cycles > ACCESS_TIMEOUT) begin
        fail({"no response to the access, ", describe(request)});
        abandoned = 1'b1;
        break;
      end
    end

    // BUS RESET
    if (request.reset_after != 0) begin
      if (!abandoned) begin
        $display("NOTE %s completed before its bus reset", describe(request));
        while (cycles < int'(request.reset_after)) begin
          @(posedge hclk);
          cycles = cycles + 1;
        end
      end
      #0.4 hresetn <= 1'b0;
      drive_idle();
      repeat (int'(request.reset_length)) @(posedge hclk);
      hresetn <= 1'b1;
    end

    // RESULT
    if (request.decides && !abandoned && !response) begin
      cancel_flits(request);
    end
    if (clears_bit10(request)) begin
      clear_ends(!abandoned && !response);
    end
    last_error = response;
    last_rdata = data;
    last_abandoned = abandoned;
    if (!request.poll && !request.deselected) begin
      if (abandoned && request.response != 2'd2) begin
        fail({"a bus reset abandoned an access that had to complete, ", describe(request)});
      end else if (!abandoned && request.response == EXPECT_OKAY && response) begin
        fail({"ERROR response, expected OKAY, ", describe(request)});
      end else if (!abandoned && request.response == EXPECT_ERROR && !response) begin
        fail({"OKAY response, expected ERROR, ", describe(request)});
      end else if (!abandoned && !response && !request.write && !value_matches(request, data)) begin
        fail($sformatf("%s read %h, expected %h (mask %h, kind %0d, other %h)", describe(request), data,
                       request.expected, request.mask, request.check, request.alternative));
      end
      if (request.live && !abandoned && !response && !request.write && request.address == ADDRESS_ERR_STATUS) begin
        live_check(request, data);
      end
      if (!abandoned && !response && !request.write) begin
        if (request.show) begin
          $display("NOTE %s: %h", describe(request), data);
        end
        if (request.keep) begin
          kept_rdata = data;
        end
        if (request.follows && data[BIT_COUNTER_SATURATED] != (kept_rdata <= request.limit)) begin
          fail($sformatf("%s: bit 11 reads %0d after a count of %0d, and must be set exactly at a count of %0d or less",
                         describe(request), data[BIT_COUNTER_SATURATED], kept_rdata, request.limit));
        end
      end
    end
    accesses_done = accesses_done + 1;

    // NEXT ACCESS OF THE SAME CALL
    if (chained) begin
      request = next_request;
      more = 1'b1;
      address_taken = 1'b1;
    end else if (request.reset_after != 0 && accesses.size() > 0 && accesses[0].at_release) begin
      request = accesses.pop_front();
      more = 1'b1;
    end
    end
  endtask

  initial begin
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hwdata = '0;
    accesses_queued = 0;
    accesses_done = 0;
    last_error = 1'b0;
    last_abandoned = 1'b0;
    last_rdata = '0;
    kept_rdata = '0;
    bus_release = 1'b0;
    while (!bus_release) begin
      @(posedge hclk);
    end
    hresetn <= 1'b1;
    forever begin
      @(posedge hclk);
      if (accesses.size() > 0) begin
        access_t request;
        request = accesses.pop_front();
        if (request.at_release) begin
          fail({"an access waits for a bus reset that was not asked for, ", describe(request)});
        end
        if (request.pipelined) begin
          fail({"a pipelined access follows no access, ", describe(request)});
        end
        perform(request);
      end
    end
  end

  // INTERPRETER
  task automatic queue_access(input logic [RECORD_BITS-1:0] record, input int index, input logic poll);
    access_t request;
    request.address = record[619:608];
    request.write = record[620];
    request.size = record[623:621];
    request.burst = record[626:624];
    request.prot = record[631:628];
    request.response = record[633:632];
    request.check = record[635:634];
    request.at_release = record[637];
    request.deselected = record[638];
    request.poll = poll;
    request.pipelined = record[639];
    request.decides = record[96];
    request.live = record[97];
    request.at_core_release = record[98];
    request.due = 1'b0;
    request.show = record[99];
    request.keep = record[100];
    request.follows = record[101];
    request.limit = record[159:128];
    request.release_mark = 32'(core_releases);
    request.wdata = record[607:576];
    request.expected = record[575:544];
    request.mask = record[543:512];
    request.alternative = record[31:0];
    request.reset_after = record[63:32];
    request.reset_length = record[95:64];
    request.record = 32'(index);
    accesses.push_back(request);
    accesses_queued = accesses_queued + 1;
  endtask

  task automatic wait_accesses();
    while (accesses_done != accesses_queued) begin
      @(posedge hclk);
    end
  endtask

  task automatic poll(input logic [RECORD_BITS-1:0] record, input int index);
    logic [RECORD_BITS-1:0] read;
    logic [31:0] expected_value = record[607:576];
    logic [31:0] mask = record[575:544];
    logic [31:0] alternative = record[543:512];
    int limit = int'(record[31:0]);
    logic allow_error = record[32];
    logic allow_alternative = record[33];
    logic answered = 1'b0;
    read = '0;
    read[619:608] = record[619:608];
    read[623:621] = 3'd2;
    read[633:632] = 2'd2;
    for (int attempt = 0; attempt < limit; attempt++) begin
      queue_access(read, index, 1'b1);
      wait_accesses();
      if (last_error) begin
        if (!allow_error || answered) begin
          fail($sformatf("record %0d: ERROR response while polling %03h", index, record[619:608]));
          return;
        end
      end else begin
        answered = 1'b1;
        if ((last_rdata & mask) == (expected_value & mask)) begin
          return;
        end
        if (!allow_alternative || (last_rdata & mask) != (alternative & mask)) begin
          fail($sformatf("record %0d: polling %03h read %h, expected %h (mask %h)", index, record[619:608],
                         last_rdata, expected_value, mask));
          return;
        end
      end
    end
    fail($sformatf("record %0d: %03h did not reach %h in %0d reads", index, record[619:608], expected_value, limit));
  endtask

  task automatic sync(input int expected_results, input int settle, input int timeout);
    int waited = 0;
    while ((beats.size() != 0 || busy) && waited < timeout) begin
      @(posedge clk);
      waited = waited + 1;
    end
    while (results_received < expected_results && waited < timeout) begin
      @(posedge clk);
      waited = waited + 1;
    end
    while (arbiter_mode != MODE_HOLD && (occupancy != 0 || pending_credits != 0) && waited < timeout) begin
      @(posedge clk);
      waited = waited + 1;
    end
    repeat (settle) @(posedge clk);
    if (waited >= timeout) begin
      fail($sformatf("sync timed out: %0d beats left, %0d of %0d result flits", beats.size(), results_received,
                     expected_results));
    end else if (results_received != expected_results) begin
      fail($sformatf("%0d result flits, expected %0d", results_received, expected_results));
    end
  endtask

  task automatic core_reset(input logic [RECORD_BITS-1:0] record);
    repeat (int'(record[639:608])) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    clear_begins();
    credit_noise = record[513];
    arbiter_depth = int'(record[575:544]);
    arbiter_mode = MODE_CONSUME;
    arbiter_delay = 1;
    repeat (int'(record[607:576])) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    clear_ends(1'b1);
    core_releases = core_releases + 1;
    credit_noise = 1'b0;
    if (record[512]) begin
      bus_release = 1'b1;
    end
  endtask

  task automatic check_irq(input logic level);
    repeat (IRQ_SETTLE) @(posedge hclk);
    repeat (4) begin
      @(posedge hclk);
      if (irq_error !== level) begin
        fail($sformatf("irq_error is %b, expected %b", irq_error, level));
        return;
      end
    end
  endtask

  // STORED-BIT FAULTS
  // The record names one memory instance by its lane and its path inside the
  // lane, and gives up to two bits to flip. A flip of the stored word at an address is
  // taken at once, and a flip of the next word written is checked when the
  // next fault is asked for and at the end of the run.
  task automatic upset(input logic [RECORD_BITS-1:0] record);
    logic [127:0] flips = '0;
    if (cre_sram_fault::armed) begin
      fail({"no memory took the stored-bit fault of ", cre_sram_fault::target});
    end
    for (int field = 0; field < 2; field++) begin
      logic [31:0] position = record[575-32*field -: 32];
      if (position != NO_INDEX) begin
        flips[position[6:0]] = 1'b1;
      end
    end
    cre_sram_fault::target = text_of(record[511:0]);
    cre_sram_fault::on_write = record[608];
    cre_sram_fault::address = int'(record[607:576]);
    cre_sram_fault::flips = flips;
    cre_sram_fault::armed = 1'b1;
    if (!record[608]) begin
      repeat (FAULT_REACH) @(posedge clk);
      if (cre_sram_fault::armed) begin
        fail({"no memory took the stored-bit fault of ", cre_sram_fault::target});
        cre_sram_fault::armed = 1'b0;
      end
    end
  endtask

  initial begin
    beat_t pending;
    beat_t last_beat;
    logic [RECORD_BITS-1:0] record;
    logic [7:0] code;
    pending = '0;
    last_beat = '0;
    if (load_cases()) begin
      fork
        begin
          #(watchdog_ns);
          fail($sformatf("watchdog: the run is still going after %0d ns", watchdog_ns));
          finish_run();
        end
      join_none
      $display("RUN %s: %0d records, %0d result flits", test_name, record_count - 1, expected_count - 1);
      for (int index = 1; index < record_count; index++) begin
        record = stimulus[index];
        code = record[647:640];
        case (code)
          CODE_END: break;
          CODE_FLIT: begin
            if (record[608]) begin
              pending.flit1 = '{group: record[548:544], child: record[557:552], word: record[565:560], data: record[511:0]};
              pending.present[1] = 1'b1;
            end else begin
              pending.flit0 = '{group: record[548:544], child: record[557:552], word: record[565:560], data: record[511:0]};
              pending.present[0] = 1'b1;
            end
            pending.gap = record[607:576];
            pending.measured = pending.measured | record[610];
            pending.prompt = record[611];
            pending.offer_timed = record[612];
            pending.deadline = record[613];
            pending.offer_after = record[527:512];
            pending.taken_before = record[543:528];
            pending.record = 32'(index);
            if (record[609]) begin
              beats.push_back(pending);
              last_beat = pending;
              pending = '0;
            end
          end
          CODE_REPEAT: repeat (int'(record[639:608])) beats.push_back(last_beat);
          CODE_SYNC: sync(int'(record[639:608]), int'(record[607:576]), int'(record[575:544]));
          CODE_WAIT: repeat (int'(record[639:608])) @(posedge clk);
          CODE_AHB: begin
            queue_access(record, index, 1'b0);
            if (!record[636]) begin
              wait_accesses();
            end
          end
          CODE_AHB_WAIT: wait_accesses();
          CODE_POLL: poll(record, index);
          CODE_CRESET: core_reset(record);
          CODE_ARBITER: begin
            arbiter_mode = int'(record[639:608]);
            arbiter_delay = arbiter_mode == MODE_SLOW ? int'(record[607:576]) : 1;
          end
          CODE_IRQ: check_irq(record[608]);
          CODE_FIGURES: begin
            $display("FIGURE accept_cycles %0d", last_accept - first_accept + 1);
            $display("FIGURE reduce_cycles %0d", last_result_cycle - first_accept + 1);
          end
          CODE_LABEL: $display("CASE %s (cycle %0d)", text_of(record[511:0]), cycle);
          CODE_TEST_MODE: test_mode = record[608];
          CODE_FAULT: upset(record);
          default: fail($sformatf("record %0d has the unknown code %h", index, code));
        endcase
      end
      wait_accesses();
      if (cre_sram_fault::armed) begin
        fail({"no memory took the stored-bit fault of ", cre_sram_fault::target});
      end
      for (int group = 0; group < 32; group++) begin
        if (next_expected(group) >= 0) begin
          fail($sformatf("result flit %0d of group %0d never came", next_expected(group), group));
        end
      end
      if (live_reads[0][0] + live_reads[0][1] + live_reads[1][0] + live_reads[1][1] + live_reads[2][0]
          + live_reads[2][1] > 0) begin
        $display("NOTE live reads of bit 10: %0d must read clear, %0d must read set, %0d either (%0d read 0, %0d read 1)",
                 live_reads[0][0] + live_reads[0][1], live_reads[1][0] + live_reads[1][1],
                 live_reads[2][0] + live_reads[2][1], live_reads[2][0], live_reads[2][1]);
      end
    end
    finish_run();
  end

endmodule

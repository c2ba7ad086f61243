// Four-state bench that checks that no control output of the engine is unknown after its resets.
`timescale 1ns/1ps
module fourstate_tb;
  import cre_pkg::*;

  localparam real CLK_PERIOD_NS = 0.8888;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real SKEW_NS = 0.1;                   // inputs change this long after a rising edge
  localparam int RESET_CYCLES = 16;
  localparam int RESET_REACH = 8;                  // cycles for an asserted reset to reach the ports
  localparam int BUS_RESET_CYCLES = 8;
  localparam int SWEEP_TIMEOUT = 400;
  localparam int WATCH_CYCLES = 400;               // core cycles watched after each reset and each result
  localparam int BUS_WATCH_CYCLES = 200;
  localparam int ACCESS_TIMEOUT = 200;
  localparam int RESULT_TIMEOUT = 200;
  localparam int MAX_REPORTS = 10;
  localparam int REDUCTIONS = 4;                   // groups reduced, one result flit each
  localparam logic [31:0] ENGINE_ID = 32'h4352_4505;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_GROUP0 = 12'h100;

  // PORTS
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;

  logic                  contrib0_valid;
  wire                   contrib0_ready;
  logic [FLIT_BITS-1:0]  contrib0_data;
  logic [GROUP_BITS-1:0] contrib0_group;
  logic [CHILD_BITS-1:0] contrib0_child;
  logic [WORD_BITS-1:0]  contrib0_word;
  logic                  contrib1_valid;
  wire                   contrib1_ready;
  logic [FLIT_BITS-1:0]  contrib1_data;
  logic [GROUP_BITS-1:0] contrib1_group;
  logic [CHILD_BITS-1:0] contrib1_child;
  logic [WORD_BITS-1:0]  contrib1_word;

  wire                   result_valid;
  wire [FLIT_BITS-1:0]   result_data;
  wire [GROUP_BITS-1:0]  result_group;
  wire [WORD_BITS-1:0]   result_word;
  wire                   result_last;
  wire                   result_poison;
  wire                   result_overflow;
  logic                  result_credit;

  logic                  ahb_hsel;
  logic [11:0]           ahb_haddr;
  logic [1:0]            ahb_htrans;
  logic                  ahb_hwrite;
  logic [2:0]            ahb_hsize;
  logic [2:0]            ahb_hburst;
  logic [3:0]            ahb_hprot;
  logic [31:0]           ahb_hwdata;
  wire                   ahb_hready;
  wire [31:0]            ahb_hrdata;
  wire                   ahb_hreadyout;
  wire                   ahb_hresp;
  wire                   irq_error;

  logic                  scan_en;
  logic                  test_mode;
  logic [15:0]           scan_in;
  wire [15:0]            scan_out;

  afton_cre dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .contrib0_valid  (contrib0_valid),
    .contrib0_ready  (contrib0_ready),
    .contrib0_data   (contrib0_data),
    .contrib0_group  (contrib0_group),
    .contrib0_child  (contrib0_child),
    .contrib0_word   (contrib0_word),
    .contrib1_valid  (contrib1_valid),
    .contrib1_ready  (contrib1_ready),
    .contrib1_data   (contrib1_data),
    .contrib1_group  (contrib1_group),
    .contrib1_child  (contrib1_child),
    .contrib1_word   (contrib1_word),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_group    (result_group),
    .result_word     (result_word),
    .result_last     (result_last),
    .result_poison   (result_poison),
    .result_overflow (result_overflow),
    .result_credit   (result_credit),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .irq_error       (irq_error),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // REPORTS
  int errors;

  task automatic report(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $error("%s", message);
    end
  endtask

  // UNKNOWN OUTPUTS
  // Watching starts once the first reset of a domain has reached the ports
  // and never stops. Outputs are sampled at the falling edge, away from the
  // edge that changes them. Header and data need only be known with a flit.
  logic core_watch;
  logic bus_watch;
  int core_samples;
  int bus_samples;

  always @(negedge clk) begin
    if (core_watch) begin
      core_samples++;
      if ($isunknown({contrib0_ready, contrib1_ready, result_valid, result_last, result_poison, result_overflow})) begin
        report($sformatf("core control output unknown: ready %b%b valid %b last %b poison %b overflow %b",
                         contrib1_ready, contrib0_ready, result_valid, result_last, result_poison, result_overflow));
      end
      if (result_valid === 1'b1 && $isunknown({result_group, result_word, result_data})) begin
        report($sformatf("result flit with unknown bits: group %b word %b", result_group, result_word));
      end
    end
  end

  always @(negedge hclk) begin
    if (bus_watch) begin
      bus_samples++;
      if ($isunknown({ahb_hreadyout, ahb_hresp, irq_error})) begin
        report($sformatf("bus control output unknown: hreadyout %b hresp %b irq_error %b",
                         ahb_hreadyout, ahb_hresp, irq_error));
      end
    end
  end

  // RESULT FLITS
  int results;
  logic [FLIT_BITS-1:0] last_result;

  always @(negedge clk) begin
    if (result_valid === 1'b1) begin
      results++;
      last_result = result_data;
    end
  end

  // AHB-LITE MASTER
  // One slave on the bus, so HREADY follows its HREADYOUT in a data phase.
  logic data_phase;

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hburst = 'x;
    ahb_hprot = 'x;
  endtask

  task automatic bus_address(input logic write, input logic [11:0] address);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'd3;
  endtask

  // The address phase is driven after the edge that the caller waited for.
  task automatic bus_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic error, output logic [31:0] read_data);
    int cycles;
    #(SKEW_NS);
    bus_address(write, address);
    @(posedge hclk);
    #(SKEW_NS);
    bus_idle();
    data_phase = 1'b1;
    ahb_hwdata = write ? write_data : 'x;
    cycles = 0;
    do begin
      @(negedge hclk);
      cycles++;
    end while (ahb_hreadyout !== 1'b1 && cycles < ACCESS_TIMEOUT);
    error = ahb_hresp;
    read_data = ahb_hrdata;
    if (cycles >= ACCESS_TIMEOUT) begin
      report($sformatf("no response to the access of %03h", address));
    end
    else if (!write && error === 1'b0 && $isunknown(read_data)) begin
      report($sformatf("read of %03h completed OKAY with unknown data %h", address, read_data));
    end
    @(posedge hclk);
    #(SKEW_NS);
    data_phase = 1'b0;
    ahb_hwdata = 'x;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] write_data);
    logic error;
    logic [31:0] read_data;
    @(posedge hclk);
    bus_access(1'b1, address, write_data, error, read_data);
    if (error !== 1'b0) begin
      report($sformatf("write of %03h answered %b, expected OKAY", address, error));
    end
  endtask

  // Reads that meet a reset may end either way, but never unknown.
  localparam int ANSWER_OKAY = 0;
  localparam int ANSWER_ERROR = 1;
  localparam int ANSWER_EITHER = 2;

  task automatic bus_read(input logic [11:0] address, input int answer, output logic [31:0] read_data);
    logic error;
    @(posedge hclk);
    bus_access(1'b0, address, 'x, error, read_data);
    if ($isunknown(error) || (answer != ANSWER_EITHER && error != (answer == ANSWER_ERROR))) begin
      report($sformatf("read of %03h answered %b", address, error));
    end
  endtask

  // CONTRIBUTIONS
  // Between flits every field but valid is unknown.
  task automatic stream_idle();
    contrib0_valid = 1'b0;
    contrib1_valid = 1'b0;
    contrib0_data = 'x;
    contrib0_group = 'x;
    contrib0_child = 'x;
    contrib0_word = 'x;
    contrib1_data = 'x;
    contrib1_group = 'x;
    contrib1_child = 'x;
    contrib1_word = 'x;
  endtask

  task automatic send_flit(input logic [FLIT_BITS-1:0] data);
    logic ready;
    int cycles;
    @(posedge clk);
    #(SKEW_NS);
    contrib0_valid = 1'b1;
    contrib0_data = data;
    contrib0_group = '0;
    contrib0_child = '0;
    contrib0_word = '0;
    cycles = 0;
    do begin
      @(negedge clk);
      ready = contrib0_ready;
      @(posedge clk);
      cycles++;
    end while (ready !== 1'b1 && cycles < SWEEP_TIMEOUT);
    if (ready !== 1'b1) begin
      report("stream 0 never took the flit");
    end
    #(SKEW_NS);
    stream_idle();
  endtask

  task automatic give_credits(input int count);
    @(posedge clk);
    #(SKEW_NS);
    result_credit = 1'b1;
    repeat (count) @(posedge clk);
    #(SKEW_NS);
    result_credit = 1'b0;
  endtask

  task automatic expect_result(input logic [FLIT_BITS-1:0] data, input int seen);
    int cycles = 0;
    while (results == seen && cycles < RESULT_TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    if (results == seen) begin
      report("no result flit came");
    end
    else if (last_result !== data) begin
      report("the result flit does not carry the contribution");
    end
  endtask

  // SEQUENCES
  task automatic wait_sweep();
    int cycles = 0;
    while (contrib0_ready !== 1'b1 && cycles < SWEEP_TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    if (contrib0_ready !== 1'b1) begin
      report("the engine never became ready after its reset");
    end
  endtask

  // Group 0 takes child 0 on one word of INT32.
  task automatic open_group();
    bus_write(ADDRESS_GROUP0 + 12'h0, 32'h0000_0001);
    bus_write(ADDRESS_GROUP0 + 12'h4, 32'h0000_0000);
    bus_write(ADDRESS_GROUP0 + 12'h8, 32'h0000_1001);
  endtask

  task automatic reduce_once(input logic [FLIT_BITS-1:0] data);
    int seen = results;
    send_flit(data);
    give_credits(2);
    expect_result(data, seen);
  endtask

  function automatic logic [FLIT_BITS-1:0] pattern(input int seed);
    logic [FLIT_BITS-1:0] data;
    for (int element = 0; element < FLIT_BITS / 32; element++) begin
      data[32*element +: 32] = 32'(seed * 32'h0101_0101 + element * 32'h0001_0003);
    end
    return data;
  endfunction

  logic core_released;

  initial begin
    logic [31:0] read_data;
    logic error;
    errors = 0;
    core_watch = 1'b0;
    bus_watch = 1'b0;
    core_samples = 0;
    bus_samples = 0;
    results = 0;
    data_phase = 1'b0;

    // POWER-UP
    // Both resets from the start, every other input unknown but the mode
    // pins and HTRANS, which stays IDLE through a bus reset.
    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;
    result_credit = 1'bx;
    contrib0_valid = 1'bx;
    contrib1_valid = 1'bx;
    contrib0_data = 'x;
    contrib0_group = 'x;
    contrib0_child = 'x;
    contrib0_word = 'x;
    contrib1_data = 'x;
    contrib1_group = 'x;
    contrib1_child = 'x;
    contrib1_word = 'x;
    ahb_hsel = 1'bx;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hburst = 'x;
    ahb_hprot = 'x;
    ahb_hwdata = 'x;

    fork
      begin
        repeat (RESET_REACH) @(posedge clk);
        core_watch = 1'b1;
      end
      begin
        repeat (RESET_REACH) @(posedge hclk);
        bus_watch = 1'b1;
      end
    join

    // The master and the streams go idle while still in reset.
    @(posedge clk);
    #(SKEW_NS);
    stream_idle();
    result_credit = 1'b0;
    bus_idle();
    repeat (RESET_CYCLES) @(posedge clk);

    // FIRST RELEASE
    // The bus leaves reset first and reads during the sweep, which is
    // refused.
    @(posedge hclk);
    #(SKEW_NS);
    hresetn = 1'b1;
    repeat (3) @(posedge hclk);
    #(SKEW_NS);
    rst_n = 1'b1;
    $display("both resets released at %0t", $realtime);
    bus_read(ADDRESS_ID, ANSWER_ERROR, read_data);
    wait_sweep();
    $display("sweep done at %0t", $realtime);

    // AFTER THE SWEEP
    bus_read(ADDRESS_STATUS, ANSWER_OKAY, read_data);
    if (read_data[0] !== 1'b1) begin
      report($sformatf("STATUS reads %h after the sweep, not ready", read_data));
    end
    bus_read(ADDRESS_ID, ANSWER_OKAY, read_data);
    if (read_data !== ENGINE_ID) begin
      report($sformatf("ID reads %h", read_data));
    end
    open_group();
    reduce_once(pattern(1));
    repeat (WATCH_CYCLES) @(posedge clk);

    // CORE RESET ALONE
    // Asserted while a flit waits on stream 0 and an access is in flight,
    // and the bus reads in the first cycle after the release.
    // The flit is taken after the sweep and dropped, since the reset closed
    // its group.
    core_released = 1'b0;
    fork
      send_flit(pattern(2));
      begin
        bus_read(ADDRESS_STATUS, ANSWER_EITHER, read_data);
        wait (core_released);
        bus_read(ADDRESS_ID, ANSWER_EITHER, read_data);
      end
      begin
        repeat (2) @(posedge clk);
        #(CLK_PERIOD_NS / 4.0);
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        #(CLK_PERIOD_NS / 4.0);
        rst_n = 1'b1;
        core_released = 1'b1;
        $display("core reset released at %0t", $realtime);
      end
    join
    wait_sweep();
    $display("sweep done at %0t", $realtime);
    repeat (WATCH_CYCLES) @(posedge clk);
    open_group();
    reduce_once(pattern(3));
    repeat (WATCH_CYCLES) @(posedge clk);

    // BUS RESET ALONE
    // Asserted in the wait states of a read while the core reduces, with an
    // access in the first cycle after the release.
    fork
      reduce_once(pattern(4));
      begin
        @(posedge hclk);
        #(SKEW_NS);
        bus_address(1'b0, ADDRESS_STATUS);
        @(posedge hclk);
        #(SKEW_NS);
        bus_idle();
        data_phase = 1'b1;
        repeat (3) @(posedge hclk);
        #(SKEW_NS);
        hresetn = 1'b0;
        data_phase = 1'b0;
        repeat (BUS_RESET_CYCLES) @(posedge hclk);
        #(SKEW_NS);
        hresetn = 1'b1;
        $display("bus reset released at %0t", $realtime);
        bus_access(1'b0, ADDRESS_ID, 'x, error, read_data);
        if (error !== 1'b0 || read_data !== ENGINE_ID) begin
          report($sformatf("ID reads %h in the first access after the bus reset", read_data));
        end
      end
    join
    repeat (BUS_WATCH_CYCLES) @(posedge hclk);
    reduce_once(pattern(5));
    repeat (WATCH_CYCLES) @(posedge clk);

    // VERDICT
    $display("%0d core and %0d bus samples, %0d result flits", core_samples, bus_samples, results);
    if (errors == 0 && results == REDUCTIONS) begin
      $display("FOURSTATE PASS");
    end
    else begin
      if (results != REDUCTIONS) begin
        $error("%0d result flits, expected %0d", results, REDUCTIONS);
      end
      $display("FOURSTATE FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200_000.0);
    $error("watchdog: the run is still going");
    $finish;
  end

endmodule

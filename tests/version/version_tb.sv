// Bench that reads the ID register of the controller's netlist over AHB-Lite after reset.
`timescale 1ns/1ps
module version_tb;

  localparam real CORE_PERIOD_NS = 0.888;          // 1.125 GHz
  localparam real BUS_PERIOD_NS = 2.5;             // 400 MHz
  localparam int RESET_CYCLES = 8;
  localparam int READY_CYCLES = 1024;              // sweep of 256 cycles, with margin
  localparam int WAIT_LIMIT = 200;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) clk = ~clk;
  always #(BUS_PERIOD_NS / 2.0) hclk = ~hclk;

  // AHB-LITE
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         ctl_ready;

  // DESIGN
  // Every other input is held low, so no traffic reaches the controller.
  cre_slot_ctrl dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           ('0),
    .scan_out          (),
    .hdr_valid         (1'b0),
    .hdr_drain         (1'b0),
    .hdr_clear         (1'b0),
    .hdr_seq           ('0),
    .hdr_slot          ('0),
    .hdr_group         ('0),
    .hdr_word          ('0),
    .hdr_use           ('0),
    .hdr_child0        ('0),
    .hdr_child1        ('0),
    .hdr_malformed     ('0),
    .hdr_epoch         ('0),
    .ctl_valid         (),
    .ctl_seq           (),
    .ctl_first         (),
    .ctl_drop          (),
    .ctl_inject_predict(),
    .ctl_inject_store  (),
    .ctl_inject_persist(),
    .ctl_ready         (ctl_ready),
    .ctl_type          (),
    .ctl_epoch         (),
    .ctl_drain_valid   (),
    .ctl_drain_slot    (),
    .ctl_drain_clear   (),
    .ctl_squash        (1'b0),
    .sts_wvalid        ('0),
    .sts_wseq          ('0),
    .sts_overflow      ('0),
    .sts_poison        ('0),
    .sts_uncorrectable ('0),
    .sts_drain_poison  ('0),
    .sts_drain_valid   (1'b0),
    .out_valid         (),
    .out_group         (),
    .out_word          (),
    .out_last          (),
    .out_poison        (),
    .out_overflow      (),
    .credit_pulse      (1'b0),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (3'd0),
    .ahb_hprot         (4'd0),
    .ahb_hwdata        ('0),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .irq_error         ()
  );

  // VERDICT
  task automatic finish(input bit pass, input string message);
    if (pass) begin
      $display("VERSION TIES PASS: %s", message);
      $finish;
    end else begin
      $display("VERSION TIES FAIL: %s", message);
      $fatal(1, "version ties check failed");
    end
  endtask

  // SINGLE READ
  // Inputs change 100 ps after a rising hclk edge and outputs are sampled at
  // the falling edge, clear of the cell models' output delay.
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic response,
                          output bit done);
    logic ready;
    int waits;

    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;

    done = 1'b0;
    for (waits = 0; waits < WAIT_LIMIT && !done; waits++) begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      data = ahb_hrdata;
      response = ahb_hresp;
      @(posedge hclk);
      #0.1;
      done = ready === 1'b1;
    end
  endtask

  // SEQUENCE
  logic [31:0] expected;
  logic [31:0] identifier;
  logic        response;
  bit          done;
  int          waited;

  initial begin
    if (!$value$plusargs("ID=%h", expected)) begin
      finish(1'b0, "no +ID=<hex> given");
    end

    repeat (RESET_CYCLES) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    waited = 0;
    while (ctl_ready !== 1'b1 && waited < READY_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (ctl_ready !== 1'b1) begin
      finish(1'b0, $sformatf("ctl_ready not high %0d cycles after reset", READY_CYCLES));
    end
    // ready reaches the bus half through a synchronizer
    repeat (4) @(posedge hclk);

    ahb_read(12'h000, identifier, response, done);
    if (!done) begin
      finish(1'b0, $sformatf("read of ID not completed in %0d cycles", WAIT_LIMIT));
    end else if (response !== 1'b0) begin
      finish(1'b0, $sformatf("read of ID answered %s", response === 1'b1 ? "ERROR" : "unknown"));
    end else begin
      finish(identifier === expected, $sformatf("ID 0x%08x, expected 0x%08x", identifier, expected));
    end
  end

endmodule

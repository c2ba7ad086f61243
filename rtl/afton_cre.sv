// Top level of the residue-checked collective reduction engine.
module afton_cre
  import cre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // CONTRIBUTION STREAMS
  input  logic                  contrib0_valid,
  output logic                  contrib0_ready,
  input  logic [FLIT_BITS-1:0]  contrib0_data,
  input  logic [GROUP_BITS-1:0] contrib0_group,
  input  logic [CHILD_BITS-1:0] contrib0_child,
  input  logic [WORD_BITS-1:0]  contrib0_word,
  input  logic                  contrib1_valid,
  output logic                  contrib1_ready,
  input  logic [FLIT_BITS-1:0]  contrib1_data,
  input  logic [GROUP_BITS-1:0] contrib1_group,
  input  logic [CHILD_BITS-1:0] contrib1_child,
  input  logic [WORD_BITS-1:0]  contrib1_word,

  // RESULT STREAM
  output logic                  result_valid,
  output logic [FLIT_BITS-1:0]  result_data,
  output logic [GROUP_BITS-1:0] result_group,
  output logic [WORD_BITS-1:0]  result_word,
  output logic                  result_last,
  output logic                  result_poison,
  output logic                  result_overflow,
  input  logic                  result_credit,

  // AHB-LITE
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [2:0]            ahb_hburst,
  input  logic [3:0]            ahb_hprot,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic                  irq_error,

  // SCAN
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  // RESETS
  logic [LANES-1:0] lane_reset_n;
  logic             controller_reset_n;
  logic             top_reset_n;
  logic             ready_reset_n;
  logic             bus_reset_n;

  cre_top_reset u_reset (
    .clk                (clk),
    .rst_n              (rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .test_mode          (test_mode),
    .lane_reset_n       (lane_reset_n),
    .controller_reset_n (controller_reset_n),
    .top_reset_n        (top_reset_n),
    .ready_reset_n      (ready_reset_n),
    .bus_reset_n        (bus_reset_n)
  );

  // CONTROLLER OUTPUTS
  logic                  ctl_valid;
  logic [SEQ_BITS-1:0]   ctl_seq;
  logic                  ctl_first;
  logic [1:0]            ctl_drop;
  logic [LANES-1:0]      ctl_inject_predict;
  logic [LANES-1:0]      ctl_inject_store;
  logic                  ctl_inject_persist;
  logic                  ctl_ready;
  logic [2*GROUPS-1:0]   ctl_type;
  logic [GROUPS-1:0]     ctl_epoch;
  logic                  ctl_drain_valid;
  logic [SLOT_BITS-1:0]  ctl_drain_slot;
  logic                  ctl_drain_clear;
  logic                  out_valid;
  logic [GROUP_BITS-1:0] out_group;
  logic [WORD_BITS-1:0]  out_word;
  logic                  out_last;
  logic                  out_poison;
  logic                  out_overflow;

  // LANE OUTPUTS
  logic [LANES-1:0]          sts_mismatch;
  logic [LANES-1:0]          sts_hold;
  logic [LANES-1:0]          sts_wvalid;
  logic [LANES*SEQ_BITS-1:0] sts_wseq;
  logic [LANES-1:0]          sts_overflow;
  logic [LANES-1:0]          sts_poison;
  logic [LANES-1:0]          sts_uncorrectable;
  logic [LANES-1:0]          res_valid;
  logic [FLIT_BITS-1:0]      res_data;
  logic [LANES-1:0]          res_poison;
  logic [LANES-1:0]          sts_drain_poison;

  // The lanes run in lockstep, so lane 0 stands for all of them.
  logic hold;

  assign hold = sts_hold[0];

  // STREAM INPUTS
  logic                  accept0;
  logic                  accept1;
  logic [1:0]            occupancy0;
  logic [1:0]            occupancy1;
  logic                  pop0;
  logic                  pop1;
  logic                  head0_valid;
  logic                  head0_bad;
  logic                  head0_first;
  logic                  head0_near;
  logic [FLIT_BITS-1:0]  head0_data;
  logic [CHILD_BITS-1:0] head0_child;
  logic                  head0_epoch;
  logic [SLOT_BITS-1:0]  head0_slot;
  logic [SLOT_BITS-1:0]  head0_keep_slot;
  logic [CHILD_BITS-1:0] head0_keep_child;
  logic [SLOT_BITS-1:0]  head0_second_slot;
  logic [CHILD_BITS-1:0] head0_second_child;
  logic                  head1_valid;
  logic                  head1_bad;
  logic                  head1_near;
  logic [FLIT_BITS-1:0]  head1_data;
  logic [CHILD_BITS-1:0] head1_child;
  logic                  head1_epoch;
  logic [SLOT_BITS-1:0]  head1_slot;
  logic [SLOT_BITS-1:0]  head1_keep_slot;
  logic [CHILD_BITS-1:0] head1_keep_child;
  logic [SLOT_BITS-1:0]  head1_second_slot;
  logic [CHILD_BITS-1:0] head1_second_child;

  cre_top_input #(
    .LATE_ON_TIE (1'b0)
  ) u_input0 (
    .clk             (clk),
    .rst_n           (top_reset_n),
    .ready_reset_n   (ready_reset_n),
    .scan_en         (scan_en),
    .allow           (ctl_ready),
    .group_epoch     (ctl_epoch),
    .pin_valid       (contrib0_valid),
    .pin_ready       (contrib0_ready),
    .pin_data        (contrib0_data),
    .pin_group       (contrib0_group),
    .pin_child       (contrib0_child),
    .pin_word        (contrib0_word),
    .accept          (accept0),
    .occupancy       (occupancy0),
    .other_accept    (accept1),
    .other_occupancy (occupancy1),
    .other_pop       (pop1),
    .head_valid      (head0_valid),
    .head_bad        (head0_bad),
    .head_first      (head0_first),
    .head_near       (head0_near),
    .head_data       (head0_data),
    .head_child      (head0_child),
    .head_epoch      (head0_epoch),
    .head_slot       (head0_slot),
    .keep_slot       (head0_keep_slot),
    .keep_child      (head0_keep_child),
    .second_slot     (head0_second_slot),
    .second_child    (head0_second_child),
    .pop             (pop0)
  );

  cre_top_input #(
    .LATE_ON_TIE (1'b1)
  ) u_input1 (
    .clk             (clk),
    .rst_n           (top_reset_n),
    .ready_reset_n   (ready_reset_n),
    .scan_en         (scan_en),
    .allow           (ctl_ready),
    .group_epoch     (ctl_epoch),
    .pin_valid       (contrib1_valid),
    .pin_ready       (contrib1_ready),
    .pin_data        (contrib1_data),
    .pin_group       (contrib1_group),
    .pin_child       (contrib1_child),
    .pin_word        (contrib1_word),
    .accept          (accept1),
    .occupancy       (occupancy1),
    .other_accept    (accept0),
    .other_occupancy (occupancy0),
    .other_pop       (pop0),
    .head_valid      (head1_valid),
    .head_bad        (head1_bad),
    .head_first      (),
    .head_near       (head1_near),
    .head_data       (head1_data),
    .head_child      (head1_child),
    .head_epoch      (head1_epoch),
    .head_slot       (head1_slot),
    .keep_slot       (head1_keep_slot),
    .keep_child      (head1_keep_child),
    .second_slot     (head1_second_slot),
    .second_child    (head1_second_child),
    .pop             (pop1)
  );

  // ALIGNER
  logic                  issue_valid;
  logic                  issue_drain;
  logic [SEQ_BITS-1:0]   issue_seq;
  logic [SLOT_BITS-1:0]  issue_slot;
  logic [1:0]            issue_type;
  logic [1:0]            issue_use;
  logic [FLIT_BITS-1:0]  issue_a;
  logic [FLIT_BITS-1:0]  issue_b;
  logic                  hdr_valid;
  logic                  hdr_drain;
  logic                  hdr_clear;
  logic [SEQ_BITS-1:0]   hdr_seq;
  logic [SLOT_BITS-1:0]  hdr_slot;
  logic [GROUP_BITS-1:0] hdr_group;
  logic [WORD_BITS-1:0]  hdr_word;
  logic [1:0]            hdr_use;
  logic [CHILD_BITS-1:0] hdr_child0;
  logic [CHILD_BITS-1:0] hdr_child1;
  logic [1:0]            hdr_epoch;
  logic [1:0]            hdr_malformed;

  cre_top_aligner u_aligner (
    .clk                (clk),
    .rst_n              (top_reset_n),
    .scan_en            (scan_en),
    .ready              (ctl_ready),
    .hold               (hold),
    .group_type         (ctl_type),
    .drain_valid        (ctl_drain_valid),
    .drain_slot         (ctl_drain_slot),
    .drain_clear        (ctl_drain_clear),
    .head0_valid        (head0_valid),
    .head0_bad          (head0_bad),
    .head0_first        (head0_first),
    .head0_near         (head0_near),
    .head0_data         (head0_data),
    .head0_child        (head0_child),
    .head0_epoch        (head0_epoch),
    .head0_slot         (head0_slot),
    .head0_keep_slot    (head0_keep_slot),
    .head0_keep_child   (head0_keep_child),
    .head0_second_slot  (head0_second_slot),
    .head0_second_child (head0_second_child),
    .pop0               (pop0),
    .head1_valid        (head1_valid),
    .head1_bad          (head1_bad),
    .head1_near         (head1_near),
    .head1_data         (head1_data),
    .head1_child        (head1_child),
    .head1_epoch        (head1_epoch),
    .head1_slot         (head1_slot),
    .head1_keep_slot    (head1_keep_slot),
    .head1_keep_child   (head1_keep_child),
    .head1_second_slot  (head1_second_slot),
    .head1_second_child (head1_second_child),
    .pop1               (pop1),
    .issue_valid        (issue_valid),
    .issue_drain        (issue_drain),
    .issue_seq          (issue_seq),
    .issue_slot         (issue_slot),
    .issue_type         (issue_type),
    .issue_use          (issue_use),
    .issue_a            (issue_a),
    .issue_b            (issue_b),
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
    .hdr_epoch          (hdr_epoch),
    .hdr_malformed      (hdr_malformed)
  );

  // MISMATCH OR REGISTER
  // Mismatches registered in the two cycles after a squash belong to updates
  // that the squash removes, so they raise none of their own.
  logic squash;
  logic squash_before;

  always_ff @(posedge clk) begin
    if (!top_reset_n) begin
      squash <= 1'b0;
      squash_before <= 1'b0;
    end
    else begin
      squash <= |sts_mismatch && !squash && !squash_before;
      squash_before <= squash;
    end
  end

  // CREDIT PIN REGISTER
  logic credit_pulse;

  always_ff @(posedge clk) begin
    if (!top_reset_n)
      credit_pulse <= 1'b0;
    else
      credit_pulse <= result_credit;
  end

  // DISTRIBUTION REGISTERS
  logic [LANES-1:0]                upd_valid;
  logic [LANES-1:0]                upd_drain;
  logic [LANES-1:0][SEQ_BITS-1:0]  upd_seq;
  logic [LANES-1:0][SLOT_BITS-1:0] upd_slot;
  logic [LANES-1:0][1:0]           upd_type;
  logic [LANES-1:0][1:0]           upd_use;
  logic [LANES-1:0][LANE_BITS-1:0] upd_a;
  logic [LANES-1:0][LANE_BITS-1:0] upd_b;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int LOW = lane * LANE_BITS;

    cre_top_distribution u_distribution (
      .clk         (clk),
      .rst_n       (top_reset_n),
      .scan_en     (scan_en),
      .hold        (hold),
      .issue_valid (issue_valid),
      .issue_drain (issue_drain),
      .issue_seq   (issue_seq),
      .issue_slot  (issue_slot),
      .issue_type  (issue_type),
      .issue_use   (issue_use),
      .issue_a     (issue_a[LOW +: LANE_BITS]),
      .issue_b     (issue_b[LOW +: LANE_BITS]),
      .upd_valid   (upd_valid[lane]),
      .upd_drain   (upd_drain[lane]),
      .upd_seq     (upd_seq[lane]),
      .upd_slot    (upd_slot[lane]),
      .upd_type    (upd_type[lane]),
      .upd_use     (upd_use[lane]),
      .upd_a       (upd_a[lane]),
      .upd_b       (upd_b[lane])
    );
  end

  // LANES
  // Instances are written out by name, so that the floorplan finds
  // u_lane0 to u_lane3.
  cre_lane u_lane0 (
    .clk                (clk),
    .rst_n              (lane_reset_n[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[4:2]),
    .scan_out           (scan_out[4:2]),
    .upd_valid          (upd_valid[0]),
    .upd_drain          (upd_drain[0]),
    .upd_seq            (upd_seq[0]),
    .upd_slot           (upd_slot[0]),
    .upd_type           (upd_type[0]),
    .upd_use            (upd_use[0]),
    .upd_a              (upd_a[0]),
    .upd_b              (upd_b[0]),
    .ctl_valid          (ctl_valid),
    .ctl_seq            (ctl_seq),
    .ctl_first          (ctl_first),
    .ctl_drop           (ctl_drop),
    .ctl_inject_predict (ctl_inject_predict[0]),
    .ctl_inject_store   (ctl_inject_store[0]),
    .ctl_inject_persist (ctl_inject_persist),
    .ctl_squash         (squash),
    .sts_mismatch       (sts_mismatch[0]),
    .sts_hold           (sts_hold[0]),
    .sts_wvalid         (sts_wvalid[0]),
    .sts_wseq           (sts_wseq[5:0]),
    .sts_overflow       (sts_overflow[0]),
    .sts_poison         (sts_poison[0]),
    .sts_uncorrectable  (sts_uncorrectable[0]),
    .res_valid          (res_valid[0]),
    .res_data           (res_data[127:0]),
    .res_poison         (res_poison[0])
  );

  cre_lane u_lane1 (
    .clk                (clk),
    .rst_n              (lane_reset_n[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:5]),
    .scan_out           (scan_out[7:5]),
    .upd_valid          (upd_valid[1]),
    .upd_drain          (upd_drain[1]),
    .upd_seq            (upd_seq[1]),
    .upd_slot           (upd_slot[1]),
    .upd_type           (upd_type[1]),
    .upd_use            (upd_use[1]),
    .upd_a              (upd_a[1]),
    .upd_b              (upd_b[1]),
    .ctl_valid          (ctl_valid),
    .ctl_seq            (ctl_seq),
    .ctl_first          (ctl_first),
    .ctl_drop           (ctl_drop),
    .ctl_inject_predict (ctl_inject_predict[1]),
    .ctl_inject_store   (ctl_inject_store[1]),
    .ctl_inject_persist (ctl_inject_persist),
    .ctl_squash         (squash),
    .sts_mismatch       (sts_mismatch[1]),
    .sts_hold           (sts_hold[1]),
    .sts_wvalid         (sts_wvalid[1]),
    .sts_wseq           (sts_wseq[11:6]),
    .sts_overflow       (sts_overflow[1]),
    .sts_poison         (sts_poison[1]),
    .sts_uncorrectable  (sts_uncorrectable[1]),
    .res_valid          (res_valid[1]),
    .res_data           (res_data[255:128]),
    .res_poison         (res_poison[1])
  );

  cre_lane u_lane2 (
    .clk                (clk),
    .rst_n              (lane_reset_n[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[10:8]),
    .scan_out           (scan_out[10:8]),
    .upd_valid          (upd_valid[2]),
    .upd_drain          (upd_drain[2]),
    .upd_seq            (upd_seq[2]),
    .upd_slot           (upd_slot[2]),
    .upd_type           (upd_type[2]),
    .upd_use            (upd_use[2]),
    .upd_a              (upd_a[2]),
    .upd_b              (upd_b[2]),
    .ctl_valid          (ctl_valid),
    .ctl_seq            (ctl_seq),
    .ctl_first          (ctl_first),
    .ctl_drop           (ctl_drop),
    .ctl_inject_predict (ctl_inject_predict[2]),
    .ctl_inject_store   (ctl_inject_store[2]),
    .ctl_inject_persist (ctl_inject_persist),
    .ctl_squash         (squash),
    .sts_mismatch       (sts_mismatch[2]),
    .sts_hold           (sts_hold[2]),
    .sts_wvalid         (sts_wvalid[2]),
    .sts_wseq           (sts_wseq[17:12]),
    .sts_overflow       (sts_overflow[2]),
    .sts_poison         (sts_poison[2]),
    .sts_uncorrectable  (sts_uncorrectable[2]),
    .res_valid          (res_valid[2]),
    .res_data           (res_data[383:256]),
    .res_poison         (res_poison[2])
  );

  cre_lane u_lane3 (
    .clk                (clk),
    .rst_n              (lane_reset_n[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[13:11]),
    .scan_out           (scan_out[13:11]),
    .upd_valid          (upd_valid[3]),
    .upd_drain          (upd_drain[3]),
    .upd_seq            (upd_seq[3]),
    .upd_slot           (upd_slot[3]),
    .upd_type           (upd_type[3]),
    .upd_use            (upd_use[3]),
    .upd_a              (upd_a[3]),
    .upd_b              (upd_b[3]),
    .ctl_valid          (ctl_valid),
    .ctl_seq            (ctl_seq),
    .ctl_first          (ctl_first),
    .ctl_drop           (ctl_drop),
    .ctl_inject_predict (ctl_inject_predict[3]),
    .ctl_inject_store   (ctl_inject_store[3]),
    .ctl_inject_persist (ctl_inject_persist),
    .ctl_squash         (squash),
    .sts_mismatch       (sts_mismatch[3]),
    .sts_hold           (sts_hold[3]),
    .sts_wvalid         (sts_wvalid[3]),
    .sts_wseq           (sts_wseq[23:18]),
    .sts_overflow       (sts_overflow[3]),
    .sts_poison         (sts_poison[3]),
    .sts_uncorrectable  (sts_uncorrectable[3]),
    .res_valid          (res_valid[3]),
    .res_data           (res_data[511:384]),
    .res_poison         (res_poison[3])
  );

  // SLOT CONTROLLER
  // Its clk chains take scan ports 0, 1 and 14 and its hclk chain port 15.
  // Placement stitches the top's own hclk flops in behind that chain, and the
  // top's clk flops behind the lanes' chains, ahead of scan_out.
  cre_slot_ctrl u_slot_ctrl (
    .clk                (clk),
    .rst_n              (controller_reset_n),
    .hclk               (hclk),
    .hresetn            (bus_reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            ({scan_in[15:14], scan_in[1:0]}),
    .scan_out           ({scan_out[15:14], scan_out[1:0]}),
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
    .ctl_squash         (squash),
    .sts_wvalid         (sts_wvalid),
    .sts_wseq           (sts_wseq),
    .sts_overflow       (sts_overflow),
    .sts_poison         (sts_poison),
    .sts_uncorrectable  (sts_uncorrectable),
    .sts_drain_poison   (sts_drain_poison),
    .sts_drain_valid    (res_valid[0]),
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
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .irq_error          (irq_error)
  );

  // RESULT STAGE
  cre_top_result u_result (
    .clk             (clk),
    .rst_n           (top_reset_n),
    .scan_en         (scan_en),
    .out_valid       (out_valid),
    .out_group       (out_group),
    .out_word        (out_word),
    .out_last        (out_last),
    .out_poison      (out_poison),
    .out_overflow    (out_overflow),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_poison      (res_poison),
    .drain_poison    (sts_drain_poison),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_group    (result_group),
    .result_word     (result_word),
    .result_last     (result_last),
    .result_poison   (result_poison),
    .result_overflow (result_overflow)
  );

  // CHECKS
  // Flops start at any value, and the reset registers ahead of this block
  // can pass a few cycles of reset from their own start values. The checks
  // wait for a first reset of eight cycles, longer than that pipeline.
  int unsigned reset_length = 0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (top_reset_n) begin
      reset_length <= 0;
    end
    else begin
      reset_length <= reset_length + 1;
      if (reset_length >= 7)
        checks_armed <= 1'b1;
    end

  a_lanes_hold_together : assert property (@(posedge clk) disable iff (!checks_armed || top_reset_n !== 1'b1)
    sts_hold == '0 || sts_hold == '1);

endmodule

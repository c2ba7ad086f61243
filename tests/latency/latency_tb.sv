// Latency testbench that runs the top-level testbench with probes bound into the lanes and their slot banks.
module latency_tb;
  import latency_pkg::*;

  afton_cre_tb bench ();

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      period_ns = period;
    end
  end

  // SOUTH PINS
  // A flit is taken at an edge where its valid and ready are both high.
  always @(posedge bench.clk) begin
    if (bench.dut.contrib0_valid === 1'b1 && bench.dut.contrib0_ready === 1'b1) begin
      note_accept(bench.dut.contrib0_data, $realtime);
    end
    if (bench.dut.contrib1_valid === 1'b1 && bench.dut.contrib1_ready === 1'b1) begin
      note_accept(bench.dut.contrib1_data, $realtime);
    end
  end

  // NORTH PINS
  always @(posedge bench.clk) begin
    if (bench.dut.result_valid === 1'b1) begin
      note_result(bench.dut.result_data, $realtime);
    end
  end

  final begin
    report();
    if (errors != 0) begin
      $error("latency bounds not met or not measured");
    end
  end

  // PROBES
  bind cre_lane latency_lane_probe u_latency_probe (
    .clk        (clk),
    .upd_valid  (upd_valid),
    .upd_drain  (upd_drain),
    .upd_slot   (upd_slot),
    .upd_use    (upd_use),
    .upd_a      (upd_a),
    .upd_b      (upd_b),
    .sts_hold   (sts_hold),
    .ctl_squash (ctl_squash),
    .res_valid  (res_valid),
    .res_data   (res_data)
  );

  bind cre_sram_256x128 latency_bank_probe #(.KIND(0)) u_latency_probe (
    .clk     (clk),
    .enable  (enable),
    .write   (write),
    .address (address)
  );

  bind cre_sram_256x32 latency_bank_probe #(.KIND(1)) u_latency_probe (
    .clk     (clk),
    .enable  (enable),
    .write   (write),
    .address (address)
  );

endmodule

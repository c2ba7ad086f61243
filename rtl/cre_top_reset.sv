// Reset block that synchronizes both resets and registers the core reset next to each partition.
module cre_top_reset
  import cre_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             test_mode,
  output logic [LANES-1:0] lane_reset_n,
  output logic             controller_reset_n,
  output logic             top_reset_n,
  output logic             ready_reset_n,
  output logic             bus_reset_n
);

  // CORE DOMAIN
  // The synchronizer releases asynchronously asserted resets; the two plain
  // flops after it make the assertion synchronous as well.
  logic core_synchronized_n;
  logic core_first_n;
  logic core_second_n;

  cre_reset_sync u_core_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_synchronized_n)
  );

  always_ff @(posedge clk) begin
    core_first_n <= core_synchronized_n;
    core_second_n <= core_first_n;
  end

  // The ready registers take the reset one edge ahead of the rest, so that no
  // flit is accepted in a cycle in which the top's logic is in reset.
  assign ready_reset_n = core_second_n;

  // One register beside each partition, so all leave reset on one edge.
  always_ff @(posedge clk) begin
    lane_reset_n <= {LANES{core_second_n}};
    controller_reset_n <= core_second_n;
    top_reset_n <= core_second_n;
  end

  // BUS DOMAIN
  logic bus_synchronized_n;
  logic bus_first_n;

  cre_reset_sync u_bus_sync (
    .clk         (hclk),
    .reset_n_in  (hresetn),
    .test_mode   (test_mode),
    .reset_n_out (bus_synchronized_n)
  );

  always_ff @(posedge hclk) begin
    bus_first_n <= bus_synchronized_n;
    bus_reset_n <= bus_first_n;
  end

endmodule

// Shift bench that flushes a known pattern through every scan chain of a placed netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;                // shift clock, 100 MHz
  localparam int CHECKED_BITS = 512;               // bits compared at each scan_out

  function automatic int longest_latency();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LATENCY[chain] > longest) begin
        longest = LATENCY[chain];
      end
    end
    return longest;
  endfunction

  localparam int CYCLES = longest_latency() + CHECKED_BITS;

  // DESIGN IN SHIFT MODE
  // Every other input is left open, so it is unknown throughout.
  logic clock;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  `SCAN_DESIGN dut (
    .clk       (clock),
`ifdef SCAN_HCLK
    .hclk      (clock),
`endif
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    clock = 1'b0;
    forever #(PERIOD_NS / 2.0) clock = ~clock;
  end

  // PATTERN
  // A 32-bit LFSR per chain, seeded apart, so that no shifted copy of the
  // pattern matches itself.
  logic [31:0] lfsr [CHAINS];
  logic sent [CHAINS][CYCLES];

  function automatic logic [31:0] advance(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  // SHIFT AND COMPARE
  int mismatches [CHAINS];
  int compared [CHAINS];
  int first_bad [CHAINS];
  int failed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'(chain + 1) * 32'h0101_0101);
      mismatches[chain] = 0;
      compared[chain] = 0;
      first_bad[chain] = -1;
    end
    scan_in = '0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clock);
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = advance(lfsr[chain]);
      end

      #(PERIOD_NS / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int origin;
        logic expected;
        origin = cycle - LATENCY[chain];
        if (origin >= 0 && compared[chain] < CHECKED_BITS) begin
          expected = sent[chain][origin] ^ INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = origin;
            end
          end
        end
      end
    end

    // VERDICT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] != CHECKED_BITS || mismatches[chain] != 0) begin
        failed++;
        $error("chain %0d: %0d of %0d bits wrong, first at bit %0d (%0d flops, %s expected)", chain, mismatches[chain],
               compared[chain], first_bad[chain], LENGTH[chain], INVERTS[chain] ? "inverted" : "true");
      end else begin
        $display("chain %0d: %0d flops, %s, %0d bits shifted through", chain, LENGTH[chain],
                 INVERTS[chain] ? "inverted" : "true", compared[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule

// Sum of two residue pairs less a wrap count, modulo 3 and 15.
module cre_lane_residue_add (
  input  logic [5:0] left,            // [5:2] mod 15, [1:0] mod 3
  input  logic [5:0] right,
  input  logic       wrap,            // one wrap of an add, worth -1
  output logic [5:0] residue
);

  // MOD 15
  logic signed [5:0] fifteen_raw;

  assign fifteen_raw = $signed({2'b00, left[5:2]}) + $signed({2'b00, right[5:2]}) - $signed({5'b0, wrap});

  always_comb begin
    if (fifteen_raw < 0) begin
      residue[5:2] = 4'(fifteen_raw + 6'sd15);
    end
    else if (fifteen_raw >= 6'sd15) begin
      residue[5:2] = 4'(fifteen_raw - 6'sd15);
    end
    else begin
      residue[5:2] = 4'(fifteen_raw);
    end
  end

  // MOD 3
  logic signed [3:0] three_raw;

  assign three_raw = $signed({2'b00, left[1:0]}) + $signed({2'b00, right[1:0]}) - $signed({3'b0, wrap});

  always_comb begin
    if (three_raw < 0) begin
      residue[1:0] = 2'(three_raw + 4'sd3);
    end
    else if (three_raw >= 4'sd3) begin
      residue[1:0] = 2'(three_raw - 4'sd3);
    end
    else begin
      residue[1:0] = 2'(three_raw);
    end
  end

endmodule

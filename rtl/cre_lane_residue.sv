// Residues modulo 3 and 15 of one 32-bit chunk, read as an unsigned number.
module cre_lane_residue (
  input  logic [31:0] value,
  output logic [5:0]  residue         // [5:2] mod 15, [1:0] mod 3
);

  // CARRY-SAVE TREES
  // Both trees add digits in carry-save form. A carry out of the top bit of
  // a digit wraps into its lowest bit, because 16 is 1 modulo 15 and 4 is 1
  // modulo 3, so the words keep the width of one digit. The mod 3 tree works
  // on its own digits, so that a fault in one tree is not copied into the
  // other.
  function automatic logic [7:0] compress_nibbles(logic [3:0] first, logic [3:0] second, logic [3:0] third);
    logic [3:0] sum;
    logic [3:0] carry;
    sum = first ^ second ^ third;
    carry = (first & second) | (first & third) | (second & third);
    return {carry[2:0], carry[3], sum};
  endfunction

  function automatic logic [3:0] compress_pairs(logic [1:0] first, logic [1:0] second, logic [1:0] third);
    logic [1:0] sum;
    logic [1:0] carry;
    sum = first ^ second ^ third;
    carry = (first & second) | (first & third) | (second & third);
    return {carry[0], carry[1], sum};
  endfunction

  // MOD 15
  logic [3:0] nibble [8];
  logic [3:0] fifteen_level1 [6];
  logic [3:0] fifteen_level2 [4];
  logic [3:0] fifteen_level3 [3];
  logic [3:0] fifteen_level4 [2];
  logic [4:0] fifteen_sum;
  logic [3:0] fifteen_wrapped;

  for (genvar index = 0; index < 8; index++) begin : g_nibble
    assign nibble[index] = value[4*index +: 4];
  end

  assign {fifteen_level1[1], fifteen_level1[0]} = compress_nibbles(nibble[0], nibble[1], nibble[2]);
  assign {fifteen_level1[3], fifteen_level1[2]} = compress_nibbles(nibble[3], nibble[4], nibble[5]);
  assign fifteen_level1[4] = nibble[6];
  assign fifteen_level1[5] = nibble[7];

  assign {fifteen_level2[1], fifteen_level2[0]} = compress_nibbles(fifteen_level1[0], fifteen_level1[1], fifteen_level1[2]);
  assign {fifteen_level2[3], fifteen_level2[2]} = compress_nibbles(fifteen_level1[3], fifteen_level1[4], fifteen_level1[5]);

  assign {fifteen_level3[1], fifteen_level3[0]} = compress_nibbles(fifteen_level2[0], fifteen_level2[1], fifteen_level2[2]);
  assign fifteen_level3[2] = fifteen_level2[3];

  assign {fifteen_level4[1], fifteen_level4[0]} = compress_nibbles(fifteen_level3[0], fifteen_level3[1], fifteen_level3[2]);

  // The end-around add gives 0 to 15, where 15 stands for 0.
  assign fifteen_sum = 5'(fifteen_level4[0]) + 5'(fifteen_level4[1]);
  assign fifteen_wrapped = fifteen_sum[3:0] + 4'(fifteen_sum[4]);
  assign residue[5:2] = (fifteen_wrapped == 4'd15) ? 4'd0 : fifteen_wrapped;

  // MOD 3
  logic [1:0] pair [16];
  logic [1:0] three_level1 [11];
  logic [1:0] three_level2 [8];
  logic [1:0] three_level3 [6];
  logic [1:0] three_level4 [4];
  logic [1:0] three_level5 [3];
  logic [1:0] three_level6 [2];
  logic [2:0] three_sum;
  logic [1:0] three_wrapped;

  for (genvar index = 0; index < 16; index++) begin : g_pair
    assign pair[index] = value[2*index +: 2];
  end

  for (genvar index = 0; index < 5; index++) begin : g_three_level1
    assign {three_level1[2*index+1], three_level1[2*index]} = compress_pairs(pair[3*index], pair[3*index+1], pair[3*index+2]);
  end
  assign three_level1[10] = pair[15];

  for (genvar index = 0; index < 3; index++) begin : g_three_level2
    assign {three_level2[2*index+1], three_level2[2*index]} = compress_pairs(three_level1[3*index], three_level1[3*index+1], three_level1[3*index+2]);
  end
  assign three_level2[6] = three_level1[9];
  assign three_level2[7] = three_level1[10];

  for (genvar index = 0; index < 2; index++) begin : g_three_level3
    assign {three_level3[2*index+1], three_level3[2*index]} = compress_pairs(three_level2[3*index], three_level2[3*index+1], three_level2[3*index+2]);
  end
  assign three_level3[4] = three_level2[6];
  assign three_level3[5] = three_level2[7];

  for (genvar index = 0; index < 2; index++) begin : g_three_level4
    assign {three_level4[2*index+1], three_level4[2*index]} = compress_pairs(three_level3[3*index], three_level3[3*index+1], three_level3[3*index+2]);
  end

  assign {three_level5[1], three_level5[0]} = compress_pairs(three_level4[0], three_level4[1], three_level4[2]);
  assign three_level5[2] = three_level4[3];

  assign {three_level6[1], three_level6[0]} = compress_pairs(three_level5[0], three_level5[1], three_level5[2]);

  // The end-around add gives 0 to 3, where 3 stands for 0.
  assign three_sum = 3'(three_level6[0]) + 3'(three_level6[1]);
  assign three_wrapped = three_sum[1:0] + 2'(three_sum[2]);
  assign residue[1:0] = (three_wrapped == 2'd3) ? 2'd0 : three_wrapped;

endmodule

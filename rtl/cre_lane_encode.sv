// Residues and data parity of a 128-bit lane word, for each of its 32-bit chunks.
module cre_lane_encode (
  input  logic [127:0] data,
  output logic [23:0]  residue,       // six bits a chunk: mod 15, mod 3
  output logic [3:0]   parity         // even parity of each chunk
);

  for (genvar chunk = 0; chunk < 4; chunk++) begin : g_chunk
    cre_lane_residue u_residue (
      .value   (data[32*chunk +: 32]),
      .residue (residue[6*chunk +: 6])
    );

    assign parity[chunk] = ^data[32*chunk +: 32];
  end

endmodule

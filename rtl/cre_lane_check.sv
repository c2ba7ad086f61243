// Check of a stored lane word against the residue word read with it.
module cre_lane_check (
  input  logic [127:0] data,
  input  logic [31:0]  stored,
  output logic [23:0]  residue,       // recomputed residues, six bits a chunk
  output logic         fail
);

  logic [3:0] parity;

  cre_lane_encode u_encode (
    .data    (data),
    .residue (residue),
    .parity  (parity)
  );

  // COMPARE
  // The residue parity is checked against the stored residues themselves,
  // so that a flip of the stored parity bit alone fails too.
  logic [3:0] chunk_fail;

  for (genvar chunk = 0; chunk < 4; chunk++) begin : g_chunk
    assign chunk_fail[chunk] = (stored[8*chunk +: 6] != residue[6*chunk +: 6])
                             | (stored[8*chunk+6] != parity[chunk])
                             | (stored[8*chunk+7] != ^stored[8*chunk +: 6]);
  end

  assign fail = |chunk_fail;

endmodule

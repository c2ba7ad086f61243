// Retain buffer of a lane, which keeps the operands of each update and their residues until the update is checked.
module cre_lane_retain (
  input  logic         clk,

  // OPERANDS, WRITTEN AT P1
  input  logic         operand_write,
  input  logic [5:0]   operand_seq,
  input  logic [127:0] operand_a,
  input  logic [127:0] operand_b,

  // RESIDUES AND HEADER, WRITTEN AT P2
  input  logic         header_write,
  input  logic [5:0]   header_seq,
  input  logic [47:0]  header_residue,    // six bits a chunk, A in [23:0], B in [47:24]
  input  logic [8:0]   header_slot,
  input  logic [1:0]   header_type,
  input  logic [1:0]   header_use,

  // REPLAY READ
  input  logic         read_enable,
  input  logic [5:0]   read_seq,
  output logic [127:0] read_a,
  output logic [127:0] read_b,
  output logic [47:0]  read_residue,
  output logic [8:0]   read_slot,
  output logic [1:0]   read_type,
  output logic [1:0]   read_use,
  output logic         read_bad           // a parity of the header word failed
);

  // OPERAND FILES
  logic [255:0] operand_write_data;
  logic [255:0] operand_read_data;

  assign operand_write_data = {operand_b, operand_a};

  for (genvar part = 0; part < 4; part++) begin : g_operand
    cre_sram_64x64 u_file (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_seq),
      .read_data     (operand_read_data[64*part +: 64]),
      .write_enable  (operand_write),
      .write_address (operand_seq),
      .write_data    (operand_write_data[64*part +: 64])
    );
  end

  assign read_a = operand_read_data[127:0];
  assign read_b = operand_read_data[255:128];

  // HEADER FILE
  // Each group of fields carries its own even parity in the three top bits.
  logic [63:0] header_write_data;
  logic [63:0] header_read_data;

  assign header_write_data[47:0] = header_residue;
  assign header_write_data[56:48] = header_slot;
  assign header_write_data[58:57] = header_type;
  assign header_write_data[60:59] = header_use;
  assign header_write_data[61] = ^header_residue[23:0];
  assign header_write_data[62] = ^header_residue[47:24];
  assign header_write_data[63] = ^{header_use, header_type, header_slot};

  cre_sram_64x64 u_header (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_seq),
    .read_data     (header_read_data),
    .write_enable  (header_write),
    .write_address (header_seq),
    .write_data    (header_write_data)
  );

  assign read_residue = header_read_data[47:0];
  assign read_slot = header_read_data[56:48];
  assign read_type = header_read_data[58:57];
  assign read_use = header_read_data[60:59];
  assign read_bad = (header_read_data[61] != ^header_read_data[23:0])
                  | (header_read_data[62] != ^header_read_data[47:24])
                  | (header_read_data[63] != ^header_read_data[60:48]);

endmodule

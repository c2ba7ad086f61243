// One slot bank of a lane, with the data SRAM and the residue SRAM of the even or the odd words.
module cre_lane_bank (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic [31:0]  write_code,
  output logic [127:0] read_data,
  output logic [31:0]  read_code
);

  // PORT SHARING
  // The aligner never issues a read into the cycle of a write to the same
  // bank. Should both come, the write wins and the read is lost.
  logic enable;
  logic [7:0] address;

  assign enable = read_enable | write_enable;
  assign address = write_enable ? write_address : read_address;

  cre_sram_256x128 u_data (
    .clk        (clk),
    .enable     (enable),
    .write      (write_enable),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  cre_sram_256x32 u_code (
    .clk        (clk),
    .enable     (enable),
    .write      (write_enable),
    .address    (address),
    .write_data (write_code),
    .read_data  (read_code)
  );

endmodule

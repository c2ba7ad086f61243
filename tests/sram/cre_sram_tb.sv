// Self-checking test of the four SRAM wrappers on the project's macro models.
module cre_sram_tb;

  localparam int UNITS = 3;                    // single-port wrappers
  localparam int WIDTH [UNITS] = '{128, 32, 64};

  logic clk = 1'b0;

  always #1 clk = ~clk;

  // SINGLE-PORT WRAPPERS
  logic [UNITS-1:0] port_enable = '0;
  logic [UNITS-1:0] port_write = '0;
  logic [7:0]       port_address [UNITS];
  logic [127:0]     port_write_data [UNITS];
  logic [127:0]     port_read_data [UNITS];
  logic [31:0]      residue_read_data;
  logic [63:0]      score_read_data;

  cre_sram_256x128 u_data (
    .clk        (clk),
    .enable     (port_enable[0]),
    .write      (port_write[0]),
    .address    (port_address[0]),
    .write_data (port_write_data[0]),
    .read_data  (port_read_data[0])
  );

  cre_sram_256x32 u_residue (
    .clk        (clk),
    .enable     (port_enable[1]),
    .write      (port_write[1]),
    .address    (port_address[1]),
    .write_data (port_write_data[1][31:0]),
    .read_data  (residue_read_data)
  );

  cre_sram_256x64 u_score (
    .clk        (clk),
    .enable     (port_enable[2]),
    .write      (port_write[2]),
    .address    (port_address[2]),
    .write_data (port_write_data[2][63:0]),
    .read_data  (score_read_data)
  );

  assign port_read_data[1] = {96'd0, residue_read_data};
  assign port_read_data[2] = {64'd0, score_read_data};

  // REGISTER FILE WRAPPER
  logic        file_read_enable = 1'b0;
  logic [5:0]  file_read_address = '0;
  logic [63:0] file_read_data;
  logic        file_write_enable = 1'b0;
  logic [5:0]  file_write_address = '0;
  logic [63:0] file_write_data = '0;

  cre_sram_64x64 u_retain (
    .clk           (clk),
    .read_enable   (file_read_enable),
    .read_address  (file_read_address),
    .read_data     (file_read_data),
    .write_enable  (file_write_enable),
    .write_address (file_write_address),
    .write_data    (file_write_data)
  );

  // CHECKS
  int passed = 0;
  int failed = 0;

  function automatic logic [127:0] pattern(int unit, int address, int round);
    logic [31:0] seed;
    seed = 32'(address) * 32'h9e37_79b1 + 32'(unit) * 32'h85eb_ca6b + 32'(round) * 32'hc2b2_ae35;
    return {seed ^ 32'h0f0f_f0f0, ~seed, seed ^ 32'h5555_aaaa, seed | 32'h0000_0101};
  endfunction

  function automatic logic [127:0] fit(int unit, logic [127:0] value);
    return value & ((128'd1 << WIDTH[unit]) - 128'd1);
  endfunction

  task automatic expect_equal(string what, logic [127:0] seen, logic [127:0] wanted);
    if (seen === wanted) begin
      passed++;
    end
    else begin
      failed++;
      if (failed <= 10)
        $display("FAIL %s: read %h, expected %h", what, seen, wanted);
    end
  endtask

  // One cycle on a single-port wrapper. The read data of the cycle is returned.
  task automatic port_cycle(int unit, logic enable, logic write, int address,
                            logic [127:0] data, output logic [127:0] read);
    @(negedge clk);
    port_enable[unit] = enable;
    port_write[unit] = write;
    port_address[unit] = 8'(address);
    port_write_data[unit] = fit(unit, data);
    @(negedge clk);
    port_enable[unit] = 1'b0;
    port_write[unit] = 1'b0;
    read = fit(unit, port_read_data[unit]);
  endtask

  // One cycle on the register file, both ports at once.
  task automatic file_cycle(logic read_enable, int read_address, logic write_enable,
                            int write_address, logic [63:0] data, output logic [63:0] read);
    @(negedge clk);
    file_read_enable = read_enable;
    file_read_address = 6'(read_address);
    file_write_enable = write_enable;
    file_write_address = 6'(write_address);
    file_write_data = data;
    @(negedge clk);
    file_read_enable = 1'b0;
    file_write_enable = 1'b0;
    read = file_read_data;
  endtask

  task automatic test_port(int unit);
    logic [127:0] read;
    logic [127:0] ones;
    string name;

    name = $sformatf("unit %0d", unit);
    ones = fit(unit, '1);

    // every address written, then read back
    for (int address = 0; address < 256; address++)
      port_cycle(unit, 1'b1, 1'b1, address, pattern(unit, address, 0), read);
    for (int address = 0; address < 256; address++) begin
      port_cycle(unit, 1'b1, 1'b0, address, '0, read);
      expect_equal({name, " sweep"}, read, fit(unit, pattern(unit, address, 0)));
    end

    // zero written over ones, and a pattern over its complement
    port_cycle(unit, 1'b1, 1'b1, 17, ones, read);
    port_cycle(unit, 1'b1, 1'b0, 17, '0, read);
    expect_equal({name, " ones"}, read, ones);
    port_cycle(unit, 1'b1, 1'b1, 17, '0, read);
    port_cycle(unit, 1'b1, 1'b0, 17, '0, read);
    expect_equal({name, " zero over ones"}, read, '0);
    port_cycle(unit, 1'b1, 1'b1, 18, ~pattern(unit, 18, 1), read);
    port_cycle(unit, 1'b1, 1'b1, 18, pattern(unit, 18, 1), read);
    port_cycle(unit, 1'b1, 1'b0, 18, '0, read);
    expect_equal({name, " pattern over complement"}, read, fit(unit, pattern(unit, 18, 1)));

    // a read in the cycle right after the write
    port_cycle(unit, 1'b1, 1'b1, 3, pattern(unit, 3, 2), read);
    port_cycle(unit, 1'b1, 1'b0, 3, '0, read);
    expect_equal({name, " write then read"}, read, fit(unit, pattern(unit, 3, 2)));

    // a write cycle returns the old word
    port_cycle(unit, 1'b1, 1'b1, 40, pattern(unit, 40, 3), read);
    expect_equal({name, " read during write"}, read, fit(unit, pattern(unit, 40, 0)));
    port_cycle(unit, 1'b1, 1'b0, 40, '0, read);
    expect_equal({name, " read after write"}, read, fit(unit, pattern(unit, 40, 3)));

    // no write without enable
    port_cycle(unit, 1'b0, 1'b1, 50, pattern(unit, 50, 4), read);
    port_cycle(unit, 1'b1, 1'b0, 50, '0, read);
    expect_equal({name, " write without enable"}, read, fit(unit, pattern(unit, 50, 0)));
  endtask

  task automatic test_file();
    logic [63:0] read;

    // every address written, then read back
    for (int address = 0; address < 64; address++)
      file_cycle(1'b0, 0, 1'b1, address, pattern(3, address, 0)[63:0], read);
    for (int address = 0; address < 64; address++) begin
      file_cycle(1'b1, address, 1'b0, 0, '0, read);
      expect_equal("file sweep", 128'(read), 128'(pattern(3, address, 0)[63:0]));
    end

    // zero written over ones
    file_cycle(1'b0, 0, 1'b1, 9, '1, read);
    file_cycle(1'b1, 9, 1'b0, 0, '0, read);
    expect_equal("file ones", 128'(read), 128'({64{1'b1}}));
    file_cycle(1'b0, 0, 1'b1, 9, '0, read);
    file_cycle(1'b1, 9, 1'b0, 0, '0, read);
    expect_equal("file zero over ones", 128'(read), 128'd0);

    // a read in the cycle right after the write
    file_cycle(1'b0, 0, 1'b1, 5, pattern(3, 5, 1)[63:0], read);
    file_cycle(1'b1, 5, 1'b0, 0, '0, read);
    expect_equal("file write then read", 128'(read), 128'(pattern(3, 5, 1)[63:0]));

    // a read of the word written in the same cycle returns the old word
    file_cycle(1'b1, 20, 1'b1, 20, pattern(3, 20, 2)[63:0], read);
    expect_equal("file read during write", 128'(read), 128'(pattern(3, 20, 0)[63:0]));
    file_cycle(1'b1, 20, 1'b0, 0, '0, read);
    expect_equal("file read after write", 128'(read), 128'(pattern(3, 20, 2)[63:0]));

    // both ports on different words in one cycle
    file_cycle(1'b1, 30, 1'b1, 31, pattern(3, 31, 3)[63:0], read);
    expect_equal("file read beside write", 128'(read), 128'(pattern(3, 30, 0)[63:0]));
    file_cycle(1'b1, 31, 1'b0, 0, '0, read);
    expect_equal("file write beside read", 128'(read), 128'(pattern(3, 31, 3)[63:0]));

    // no write without enable
    file_cycle(1'b0, 0, 1'b0, 40, pattern(3, 40, 4)[63:0], read);
    file_cycle(1'b1, 40, 1'b0, 0, '0, read);
    expect_equal("file write without enable", 128'(read), 128'(pattern(3, 40, 0)[63:0]));
  endtask

  // SEQUENCE
  initial begin
    for (int unit = 0; unit < UNITS; unit++) begin
      port_address[unit] = '0;
      port_write_data[unit] = '0;
    end
    repeat (2) @(negedge clk);
    for (int unit = 0; unit < UNITS; unit++)
      test_port(unit);
    test_file();
    $display("sram: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "SRAM WRAPPER TEST FAIL");
    $display("SRAM WRAPPER TEST PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #100000;
    $fatal(1, "SRAM WRAPPER TEST FAIL: watchdog");
  end

endmodule

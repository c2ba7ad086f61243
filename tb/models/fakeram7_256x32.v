// Simulation model of the 256x32 single-port SRAM macro.

// STORED-BIT FAULTS
// Each memory model that a test can upset carries this package, and the first
// one compiled defines it. A test names one instance by its path and asks for
// bits of a stored word to be flipped, either of the word at an address now or
// of the next word written. The lint reads each model as a unit of its own,
// where the package would be defined three times, so the fault code is left
// out wherever SYNTHESIS is defined.
`ifndef SYNTHESIS
`ifndef CRE_SRAM_FAULT
`define CRE_SRAM_FAULT
package cre_sram_fault;

  string        target = "";
  bit           on_write = 1'b0;
  int unsigned  address = 0;
  logic [127:0] flips = '0;
  bit           armed = 1'b0;
  int unsigned  taken = 0;

  // The target is a partition instance, a dot and the memory's path inside
  // it. A netlist can prefix the first name of that path, and a flattened
  // one can join the whole path into one name, so the path has to end the
  // place, and the instance followed by a dot has to come before it.
  function automatic bit names(string place);
    int dot = -1;
    int tail_start;
    string scope;
    string tail;
    for (int index = 0; index < target.len() && dot < 0; index++)
      if (target[index] == 8'h2e)
        dot = index;
    if (dot <= 0 || dot == target.len() - 1)
      return 1'b0;
    scope = {target.substr(0, dot - 1), "."};
    tail = target.substr(dot + 1, target.len() - 1);
    tail_start = place.len() - tail.len();
    if (tail_start <= scope.len() || place.substr(tail_start, place.len() - 1) != tail)
      return 1'b0;
    for (int index = 0; index + scope.len() <= tail_start; index++)
      if (place.substr(index, index + scope.len() - 1) == scope)
        return 1'b1;
    return 1'b0;
  endfunction

  // The request is taken once, by the instance it names.
  function automatic bit due(string place, bit at_write);
    if (!armed || on_write != at_write || !names(place))
      return 1'b0;
    armed = 1'b0;
    taken = taken + 1;
    return 1'b1;
  endfunction

endpackage
`endif
`endif

module fakeram7_256x32 (
  input  wire           clk,
  input  wire           ce_in,
  input  wire           we_in,
  input  wire [7:0]     addr_in,
  input  wire [31:0]    wd_in,
  output reg  [31:0]    rd_out
);

  reg [31:0] memory [0:255];

  integer index;

`ifndef SYNTHESIS
  // FAULT HOOK
  string place;

  initial place = $sformatf("%m");
`endif

  // ACCESS
  // A write cycle also reads, and returns the word as it was before the write.
  // Without ce_in the output is unknown, as in the kit's model, so that no user
  // comes to rely on it holding. An unknown address or write enable spoils the
  // whole array. A requested flip of a stored word comes first, so a write
  // of that word at the same edge wins.
  always @(posedge clk) begin
`ifndef SYNTHESIS
    if (cre_sram_fault::due(place, 1'b0))
      memory[cre_sram_fault::address] <= memory[cre_sram_fault::address] ^ cre_sram_fault::flips[31:0];
`endif
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (index = 0; index < 256; index = index + 1)
          memory[index] <= {32{1'bx}};
        rd_out <= {32{1'bx}};
      end
      else begin
        rd_out <= memory[addr_in];
        if (we_in)
          memory[addr_in] <= wd_in;
      end
    end
    else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule

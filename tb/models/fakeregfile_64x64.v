// Simulation model of the 64x64 register file macro with one read and one write port.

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

module fakeregfile_64x64 (
  input  wire           rclk,
  input  wire           wclk,
  input  wire           ren_in,
  input  wire           wen_in,
  input  wire [5:0]     raddr_in,
  input  wire [5:0]     waddr_in,
  input  wire [63:0]    wdata_in,
  input  wire [63:0]    wmask_in,
  output reg  [63:0]    rdata_out
);

  reg [63:0] memory [0:63];

  integer index;

`ifndef SYNTHESIS
  // FAULT HOOK
  string place;

  initial place = $sformatf("%m");
`endif

  // WRITE PORT
  // Only the bits set in wmask_in are written. An unknown address or enable
  // spoils the whole array. A requested flip of the next word written takes
  // the place of the plain write.
  always @(posedge wclk) begin
    if ((^wen_in === 1'bx) || (wen_in && (^waddr_in === 1'bx))) begin
      for (index = 0; index < 64; index = index + 1)
        memory[index] <= {64{1'bx}};
    end
    else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
`ifndef SYNTHESIS
      if (cre_sram_fault::due(place, 1'b1))
        memory[waddr_in] <= ((memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in)) ^ cre_sram_fault::flips[63:0];
`endif
    end
  end

  // READ PORT
  // A read of the word being written in the same cycle returns the old word,
  // with both clocks on one source. Without ren_in the output is unknown.
  always @(posedge rclk) begin
    if (ren_in && (^raddr_in !== 1'bx))
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

endmodule

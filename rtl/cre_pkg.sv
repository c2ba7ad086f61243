// Shared sizes, encodings and pipeline distances of the reduction engine.
package cre_pkg;

  // SIZES
  localparam int GROUPS = 32;                      // concurrent groups, 8 to 32
  localparam int SLOTS = 512;                      // slot words in each lane
  localparam int WORDS = SLOTS / GROUPS;           // slot words owned by one group
  localparam int LANES = 4;
  localparam int SEQ_BITS = 6;
  localparam int SLOT_BITS = 9;
  localparam int GROUP_BITS = 5;
  localparam int WORD_BITS = 6;
  localparam int CHILD_BITS = 6;
  localparam int LANE_BITS = 128;                  // operand slice of one lane
  localparam int FLIT_BITS = 512;

  // READ-TO-WRITE DISTANCE
  // Edges from the slot read to the checked write of one update, in the lanes and
  // in the scoreboard alike. It must stay odd: words that alternate between banks
  // then never read and write one bank in the same cycle.
  localparam int RW_DISTANCE = 7;

  // ELEMENT TYPES
  localparam logic [1:0] TYPE_INT32 = 2'd0;
  localparam logic [1:0] TYPE_INT64 = 2'd1;
  localparam logic [1:0] TYPE_Q16 = 2'd2;

  // GROUP STATES
  localparam logic [1:0] STATE_CLOSED = 2'd0;
  localparam logic [1:0] STATE_OPEN = 2'd1;
  localparam logic [1:0] STATE_DRAINING = 2'd2;
  localparam logic [1:0] STATE_CLOSING = 2'd3;

endpackage

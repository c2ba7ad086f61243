// Pin register and two-entry skid buffer of one contribution stream.
module cre_top_input
  import cre_pkg::*;
#(
  parameter bit LATE_ON_TIE = 1'b0             // set for stream 1, which yields on a tie
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ready_reset_n, // one edge ahead of rst_n
  input  logic                  scan_en,
  input  logic                  allow,         // controller ready
  input  logic [GROUPS-1:0]     group_epoch,

  // PINS
  input  logic                  pin_valid,
  output logic                  pin_ready,
  input  logic [FLIT_BITS-1:0]  pin_data,
  input  logic [GROUP_BITS-1:0] pin_group,
  input  logic [CHILD_BITS-1:0] pin_child,
  input  logic [WORD_BITS-1:0]  pin_word,

  // AGE AGAINST THE OTHER STREAM
  output logic                  accept,
  output logic [1:0]            occupancy,
  input  logic                  other_accept,
  input  logic [1:0]            other_occupancy,
  input  logic                  other_pop,

  // HEAD
  output logic                  head_valid,
  output logic                  head_bad,      // group or word out of range
  output logic                  head_first,    // no older flit waits in the other stream
  output logic                  head_near,     // at most the other stream's head is older
  output logic [FLIT_BITS-1:0]  head_data,
  output logic [CHILD_BITS-1:0] head_child,
  output logic                  head_epoch,
  output logic [SLOT_BITS-1:0]  head_slot,
  output logic [SLOT_BITS-1:0]  keep_slot,     // next head without a pop
  output logic [CHILD_BITS-1:0] keep_child,
  output logic [SLOT_BITS-1:0]  second_slot,   // next head after a pop
  output logic [CHILD_BITS-1:0] second_child,
  input  logic                  pop
);

  localparam int DEPTH = 2;

  typedef struct packed {
    logic [GROUP_BITS-1:0] group;
    logic [CHILD_BITS-1:0] child;
    logic [WORD_BITS-1:0]  word;
    logic                  epoch;
  } header_t;

  // Each flit carries the number of flits of the other stream that were
  // accepted before it and are still waiting. It falls by one whenever the
  // other stream gives up its head, so a head whose count is zero is the
  // older one.
  function automatic logic [1:0] count_down(logic [1:0] count, logic step);
    return (step && count != 2'd0) ? count - 2'd1 : count;
  endfunction

  function automatic logic out_of_range(header_t header);
    return 32'(header.group) >= GROUPS || 32'(header.word) >= WORDS;
  endfunction

  // The slot address is the group index above the word offset, which holds
  // while GROUPS is a power of two.
  localparam int GROUP_INDEX_BITS = $clog2(GROUPS);
  localparam int WORD_INDEX_BITS = $clog2(WORDS);

  function automatic logic [SLOT_BITS-1:0] slot_of(header_t header);
    return {header.group[GROUP_INDEX_BITS-1:0], header.word[WORD_INDEX_BITS-1:0]};
  endfunction

  // PIN REGISTER
  logic                 epoch_at_pins;
  logic                 pin_loaded;
  header_t              pin_header;
  logic [1:0]           pin_older;
  logic [FLIT_BITS-1:0] pin_register_data;

  // SKID BUFFER
  logic [1:0]           skid_count;
  logic                 skid_write_pointer;
  logic                 skid_read_pointer;
  header_t              skid_header [DEPTH];
  logic [1:0]           skid_older [DEPTH];
  logic [FLIT_BITS-1:0] skid_data [DEPTH];

  // MOVES
  logic       skid_room;
  logic       skid_load;
  logic       take_pin;
  logic       push;
  logic       pop_skid;
  logic [1:0] skid_count_next;
  logic       pin_loaded_next;
  logic [2:0] older_new;
  header_t    incoming;

  // A flit in the pin register is copied into the free skid entry whenever
  // there is room, taken or not, so that the copy does not wait for the
  // aligner's decision. Only the count and pointer follow the decision.
  assign skid_room = skid_count < 2'(DEPTH);
  assign skid_load = pin_loaded && skid_room;
  assign take_pin = pop && skid_count == 2'd0;
  assign push = skid_load && !take_pin;
  assign pop_skid = pop && skid_count != 2'd0;
  assign skid_count_next = skid_count + 2'(push) - 2'(pop_skid);

  assign accept = pin_valid && pin_ready;
  assign pin_loaded_next = accept || (pin_loaded && !skid_room);
  assign occupancy = skid_count + 2'(pin_loaded);
  assign incoming = '{group: pin_group, child: pin_child, word: pin_word, epoch: epoch_at_pins};

  // other stream's flits left after this edge, plus its same-cycle flit on a tie
  assign older_new = 3'(other_occupancy) - 3'(other_pop) + 3'(LATE_ON_TIE && other_accept);

  // GROUP EPOCH
  // The flit takes its group's epoch as it is accepted. The group field comes
  // straight from the pins and only selects among the epoch registers, so the
  // mux follows the input delay. A malformed group takes any epoch.
  assign epoch_at_pins = group_epoch[pin_group[GROUP_INDEX_BITS-1:0]];

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!ready_reset_n)
      pin_ready <= 1'b0;
    else
      pin_ready <= allow && (3'(skid_count_next) + 3'(pin_loaded_next) <= 3'(DEPTH));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_loaded <= 1'b0;
      skid_count <= '0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
    end
    else begin
      pin_loaded <= pin_loaded_next;
      skid_count <= skid_count_next;
      skid_write_pointer <= skid_write_pointer ^ push;
      skid_read_pointer <= skid_read_pointer ^ pop_skid;
    end
  end

  // HEADERS AND AGES
  always_ff @(posedge clk) begin
    if (accept) begin
      pin_header <= incoming;
      pin_older <= older_new[1:0];
    end
    else begin
      pin_older <= count_down(pin_older, other_pop);
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (skid_load && skid_write_pointer == 1'(entry)) begin
        skid_header[entry] <= pin_header;
        skid_older[entry] <= count_down(pin_older, other_pop);
      end
      else begin
        skid_older[entry] <= count_down(skid_older[entry], other_pop);
      end
    end
  end

  // HEAD REGISTER
  // A copy of the oldest flit's header, so that the aligner starts its
  // decision from flops. The next head is chosen among the flit behind the
  // head and the one at the pins, and the late pop only picks between the
  // two at the end.
  logic       second_valid;
  header_t    second_header;
  logic [1:0] second_older;
  logic       keep_valid;
  header_t    keep_header;
  logic [1:0] keep_older;
  logic       head_valid_next;
  header_t    head_header_next;
  logic [1:0] head_older_next;
  header_t    head_header;
  logic [1:0] head_older;

  always_comb begin
    if (skid_count == 2'd2) begin
      second_valid = 1'b1;
      second_header = skid_header[!skid_read_pointer];
      second_older = count_down(skid_older[!skid_read_pointer], other_pop);
    end
    else if (skid_count == 2'd1 && pin_loaded) begin
      second_valid = 1'b1;
      second_header = pin_header;
      second_older = count_down(pin_older, other_pop);
    end
    else begin
      second_valid = accept;
      second_header = incoming;
      second_older = older_new[1:0];
    end
  end

  always_comb begin
    if (head_valid) begin
      keep_valid = 1'b1;
      keep_header = head_header;
      keep_older = count_down(head_older, other_pop);
    end
    else begin
      keep_valid = accept;
      keep_header = incoming;
      keep_older = older_new[1:0];
    end
  end

  assign head_valid_next = pop ? second_valid : keep_valid;
  assign head_header_next = pop ? second_header : keep_header;
  assign head_older_next = pop ? second_older : keep_older;

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else
      head_valid <= head_valid_next;
  end

  always_ff @(posedge clk) begin
    head_header <= head_header_next;
    head_older <= head_older_next;
    head_bad <= out_of_range(head_header_next);
  end

  assign keep_slot = slot_of(keep_header);
  assign keep_child = keep_header.child;
  assign second_slot = slot_of(second_header);
  assign second_child = second_header.child;

  assign head_child = head_header.child;
  assign head_epoch = head_header.epoch;
  assign head_slot = slot_of(head_header);
  assign head_first = head_older == 2'd0;
  assign head_near = !head_older[1];

  // DATA
  // One clock gate per lane slice and register keeps the enables off the
  // 1,536 data flops of the stream.
  for (genvar slice = 0; slice < LANES; slice++) begin : g_slice
    localparam int LOW = slice * LANE_BITS;

    logic                 pin_clock;
    logic [LANE_BITS-1:0] pin_slice;

    cre_clock_gate u_pin_gate (
      .clk         (clk),
      .enable      (accept),
      .test_enable (scan_en),
      .gated_clk   (pin_clock)
    );

    always_ff @(posedge pin_clock) begin
      pin_slice <= pin_data[LOW +: LANE_BITS];
    end

    assign pin_register_data[LOW +: LANE_BITS] = pin_slice;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic                 skid_clock;
      logic [LANE_BITS-1:0] skid_slice;

      cre_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load && skid_write_pointer == 1'(entry)),
        .test_enable (scan_en),
        .gated_clk   (skid_clock)
      );

      always_ff @(posedge skid_clock) begin
        skid_slice <= pin_slice;
      end

      assign skid_data[entry][LOW +: LANE_BITS] = skid_slice;
    end
  end

  // The pin register holds the head's data while the skid buffer is empty.
  assign head_data = (skid_count == 2'd0) ? pin_register_data : skid_data[skid_read_pointer];

  // CHECKS
  // Flops start at any value, and the reset registers ahead of this block
  // can pass a few cycles of reset from their own start values. The checks
  // wait for a first reset of eight cycles, longer than that pipeline.
  int unsigned reset_length = 0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (rst_n) begin
      reset_length <= 0;
    end
    else begin
      reset_length <= reset_length + 1;
      if (reset_length >= 7)
        checks_armed <= 1'b1;
    end

  // Ready guarantees that a loaded pin register moves on at the next edge.
  a_pin_moves : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(pin_ready && pin_loaded) || skid_room);
  a_no_empty_pop : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !pop || head_valid);
  a_groups_fit : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    GROUPS * WORDS == SLOTS && GROUP_INDEX_BITS + WORD_INDEX_BITS == SLOT_BITS);
  a_age_fits : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !accept || older_new <= 3'd3);
  header_t    oldest_header;
  logic [1:0] oldest_older;

  assign oldest_header = (skid_count == 2'd0) ? pin_header : skid_header[skid_read_pointer];
  assign oldest_older = (skid_count == 2'd0) ? pin_older : skid_older[skid_read_pointer];

  a_head_copy : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    head_valid == (pin_loaded || skid_count != 2'd0)
    && (!head_valid || (head_header == oldest_header && head_older == oldest_older)));

endmodule

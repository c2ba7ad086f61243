// Records shared by the latency monitors, which the probes bound into the engine fill in.
package latency_pkg;

  // BOUNDS
  localparam int SOUTH_BOUND = 3;                  // south pins to every lane port
  localparam int NORTH_BOUND = 3;                  // lane res_ register to the north pins
  localparam int WRITE_BOUND = 9;                  // lane port register to the checked write
  localparam int LANES = 4;
  localparam int SLOTS = 512;
  localparam int KINDS = 2;                        // data and residue SRAM of a bank
  localparam int MAX_ERRORS = 20;

  real period_ns = 0.8888;
  int errors = 0;
  int squashes = 0;

  // FLITS BETWEEN THE PINS AND THE LANE PORTS
  // Each lane slice of a flit carries its own tag in its lowest 32 bits:
  // flit number, lane and a flag for traffic that the aligner takes without
  // a wait.
  realtime accepted_at [int unsigned];
  int south_max = 0;
  int south_any_max = 0;
  int south_count = 0;

  // UPDATES BETWEEN THE LANE PORT AND THE CHECKED WRITE
  realtime captured_at [KINDS][LANES][SLOTS][$];
  int write_max = 0;
  int write_count = 0;

  // DRAINED WORDS BETWEEN THE LANE AND THE NORTH PINS
  realtime drained_at [LANES][$];
  logic [127:0] drained_data [LANES][$];
  int north_max = 0;
  int north_count = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("LATENCY ERROR at %0t: %s", $realtime, message);
    end
  endfunction

  function automatic int cycles(realtime from, realtime to);
    return $rtoi((to - from) / period_ns + 0.5);
  endfunction

  function automatic int lane_of(string path);
    for (int index = 0; index + 6 < path.len(); index++) begin
      if (path.substr(index, index + 5) == "u_lane") begin
        return path[index + 6] - "0";
      end
    end
    return -1;
  endfunction

  function automatic int bank_of(string path);
    for (int index = 0; index + 7 < path.len(); index++) begin
      if (path.substr(index, index + 6) == "g_bank[") begin
        return path[index + 7] - "0";
      end
    end
    return -1;
  endfunction

  // SOUTH PINS AND LANE PORTS
  function automatic void note_accept(logic [511:0] data, realtime now);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] tag = data[128*lane +: 32];
      if (tag[2:1] != 2'(lane) || tag[31:3] == '0) begin
        error($sformatf("accepted flit without a tag for lane %0d: %h", lane, tag));
      end else if (accepted_at.exists(tag)) begin
        error($sformatf("tag %h accepted twice", tag));
      end else begin
        accepted_at[tag] = now;
      end
    end
  endfunction

  function automatic void note_port(int lane, logic [31:0] tag, realtime now);
    int latency;
    if (tag[2:1] != 2'(lane) || !accepted_at.exists(tag)) begin
      error($sformatf("lane %0d port takes an operand that was not accepted: tag %h", lane, tag));
      return;
    end
    latency = cycles(accepted_at[tag], now);
    accepted_at.delete(tag);
    if (latency > south_any_max) begin
      south_any_max = latency;
    end
    if (tag[0]) begin
      south_count++;
      if (latency > south_max) begin
        south_max = latency;
      end
      if (latency > SOUTH_BOUND) begin
        error($sformatf("flit %0d reaches lane %0d port %0d cycles after the south pins", tag[31:3], lane, latency));
      end
    end
  endfunction

  // LANE PORTS AND SLOT BANKS
  function automatic void note_capture(int lane, logic [8:0] slot, realtime now);
    for (int kind = 0; kind < KINDS; kind++) begin
      captured_at[kind][lane][slot].push_back(now);
    end
  endfunction

  function automatic void note_write(int kind, int lane, logic [8:0] slot, realtime now);
    int latency;
    if (captured_at[kind][lane][slot].size() == 0) begin
      error($sformatf("lane %0d writes slot %0d with no update taken for it", lane, slot));
      return;
    end
    latency = cycles(captured_at[kind][lane][slot].pop_front(), now);
    write_count++;
    if (latency > write_max) begin
      write_max = latency;
    end
    if (latency > WRITE_BOUND) begin
      error($sformatf("lane %0d writes slot %0d %0d cycles after its port register", lane, slot, latency));
    end
  endfunction

  function automatic void note_squash(int lane);
    squashes++;
    if (squashes == 1) begin
      error($sformatf("lane %0d replays in a run without injected errors", lane));
    end
  endfunction

  // LANE RESULT REGISTERS AND NORTH PINS
  function automatic void note_drained(int lane, logic [127:0] data, realtime now);
    drained_at[lane].push_back(now);
    drained_data[lane].push_back(data);
  endfunction

  function automatic void note_result(logic [511:0] data, realtime now);
    for (int lane = 0; lane < LANES; lane++) begin
      int latency;
      logic [127:0] word;
      if (drained_at[lane].size() == 0) begin
        error($sformatf("result flit with no word drained from lane %0d", lane));
        continue;
      end
      latency = cycles(drained_at[lane].pop_front(), now);
      word = drained_data[lane].pop_front();
      if (data[128*lane +: 128] != word) begin
        error($sformatf("result slice of lane %0d is %h, the lane drained %h", lane, data[128*lane +: 128], word));
      end
      north_count++;
      if (latency > north_max) begin
        north_max = latency;
      end
      if (latency > NORTH_BOUND) begin
        error($sformatf("word of lane %0d reaches the north pins %0d cycles after its res_ register", lane, latency));
      end
    end
  endfunction

  // REPORT
  function automatic void report();
    int left = 0;
    foreach (accepted_at[tag]) begin
      left++;
    end
    if (left != 0) begin
      error($sformatf("%0d accepted operand slices never reached their lane port", left));
    end
    left = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          left += captured_at[kind][lane][slot].size();
        end
      end
    end
    if (left != 0) begin
      error($sformatf("%0d updates taken at a lane port were never written", left));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (drained_at[lane].size() != 0) begin
        error($sformatf("%0d words drained from lane %0d never reached the north pins", drained_at[lane].size(), lane));
      end
    end
    if (south_count == 0 || write_count == 0 || north_count == 0) begin
      error($sformatf("nothing measured: %0d flits, %0d writes, %0d drained words", south_count, write_count, north_count));
    end

    $display("FIGURE south_to_lane_cycles %0d", south_max);
    $display("FIGURE lane_to_north_cycles %0d", north_max);
    $display("FIGURE port_to_write_cycles %0d", write_max);
    $display("NOTE %0d unwaited operand slices, %0d slot writes, %0d drained words measured", south_count,
             write_count, north_count);
    $display("NOTE %0d cycles from the south pins to a lane port with the aligner's waits included",
             south_any_max);
    if (errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL: %0d errors", errors);
    end
  endfunction

endpackage

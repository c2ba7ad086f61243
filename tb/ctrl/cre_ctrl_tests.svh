// Directed and random tests of the slot controller bench.

  // REGISTER RESET VALUES
  task automatic test_reset_values();
    $display("test reset_values");
    ahb_expect(ADDRESS_ID, 32'h4352_4501, '1);
    ahb_expect(ADDRESS_CONFIG, {12'd0, 4'(RW_DISTANCE), 1'b0, 7'(WORDS), 2'd0, 6'(GROUPS)}, '1);
    ahb_expect(ADDRESS_STATUS, 32'h0000_0001, '1);
    ahb_expect(ADDRESS_ERR_STATUS, 32'h0, '1);
    ahb_expect(ADDRESS_IRQ_ENABLE, 32'h0000_0006, '1);
    ahb_expect(ADDRESS_INJECT, 32'h0, '1);
    for (int i = 0; i < COUNTERS; i++)
      ahb_expect(ADDRESS_COUNTER + 12'(4 * i), 32'h0, '1);
    for (int g = 0; g < GROUPS; g += 5)
      for (int r = 0; r < 4; r++)
        ahb_expect(group_address(g, r), 32'h0, '1);
    check(ctl_type == '0, "ctl_type after reset");
    check(ctl_drain_valid == 1'b0 && irq_error == 1'b0 && scan_out == 2'b00, "idle outputs after reset");
  endtask

  // ADMISSION AND DROP
  task automatic test_admission();
    $display("test admission");
    open_group(0, 64'h0000_0000_0000_000F, 4, 0);
    open_group(2, 64'h8000_0000_0000_0001, 2, 1);
    check(ctl_type[1:0] == 2'd0 && ctl_type[5:4] == 2'd1, "ctl_type follows the groups");
    send(0, 0, 1, 0, 0);       // first arrival
    send(0, 0, 1, 0, 0);       // duplicate
    send(0, 0, 1, 5, 0);       // outside the mask
    send(0, 5, 1, 1, 0);       // word above the length
    send(0, 4, 2, 0, 2);       // word at the length
    send(1, 0, 1, 0, 0);       // group not open
    send(0, 1, 3, 1, 1);       // same child on both streams
    send(0, 1, 3, 2, 5);       // second operand outside the mask
    send(0, 2, 2, 0, 3);       // stream 1 alone
    send(0, 2, 3, 3, 0);       // first operand duplicate, second admitted
    send(0, 3, 3, 0, 1);       // aligned pair
    send(0, 3, 2, 9, 3);       // stream 1 alone with stream 0 fields unused
    send(2, 0, 3, 63, 0);      // child 63 and child 0
    send(2, 1, 1, 63, 0);
    send(2, WORDS - 1, 1, 0, 0); // last word, above a short length
    wait_idle();
    check_counters();
  endtask

  // FIRST FLAG AND FORWARDING
  task automatic test_forwarding();
    $display("test forwarding");
    open_group(4, 64'hFFFF_FFFF_FFFF_FFFF, 8, 0);
    // one word back to back, so every update needs the bitmap of the one before
    for (int child = 0; child < 20; child++)
      send(4, 0, 1, child, 0);
    wait_idle();
    // two words alternating, which also meets the bank rule at distance seven
    for (int child = 0; child < 24; child++)
      send(4, 1 + (child % 2) * 2, 3, 2 * child, 2 * child + 1);
    // pairs and singles mixed on one word
    for (int child = 0; child < 12; child++)
      send(4, 5, 1 + (child % 3), child, 63 - child);
    send(4, 5, 3, 0, 1);
    wait_idle();
    check_counters();
  endtask

  // COMPLETION, DRAIN ORDER AND CREDITS
  task automatic complete_group(int g, logic [63:0] mask, int length);
    for (int word = 0; word < length; word++)
      for (int child = 0; child < 64; child++)
        if (mask[child])
          send(g, word, 1, child, 0);
  endtask

  task automatic test_drain();
    logic [31:0] data;
    int          first_index;

    $display("test drain");
    open_group(2, 64'h0000_0000_0000_0003, 4, 0);
    open_group(5, 64'h0000_0000_0000_0001, 3, 2);
    // one overflow report in group 2 and a poison report in group 5
    send_plan(2, 0, 1, 0, 0, '{overflow: 2'b01, poison: 2'b00, uncorrectable: 2'b00});
    complete_group(2, 64'h2, 4);
    complete_group(2, 64'h1, 4);
    send_plan(5, 1, 1, 0, 0, '{overflow: 2'b00, poison: 2'b10, uncorrectable: 2'b00});
    complete_group(5, 64'h1, 3);
    wait_idle();
    core_cycles(50);
    check(drained_flits.size() == 0, "a group drains without credits");
    ahb_read(group_address(2, 3), data, 1'b0);
    check(data[1:0] == 2'd1 && data[14:8] == 7'd4 && data[17] == 1'b1, $sformatf("group 2 status 0x%08x before the drain", data));
    // early next-round traffic to a complete word is a duplicate
    send(2, 0, 3, 0, 1);
    send(5, 2, 1, 0, 0);
    wait_idle();
    first_index = drained_flits.size();
    credits_to_give = 3;
    core_cycles(200);
    check(drained_flits.size() == first_index + 3, $sformatf("%0d flits on 3 credits", drained_flits.size() - first_index));
    ahb_expect(ADDRESS_STATUS, 32'h0000_0001, '1);
    ahb_read(group_address(2, 3), data, 1'b0);
    check(data[1:0] == 2'd2, "group 2 is DRAINING while it waits for credits");
    // traffic to a draining group is dropped as closed
    send(2, 1, 1, 0, 0);
    wait_traffic();
    credits_to_give = 10;
    wait_idle();
    core_cycles(100);
    check(drained_flits.size() == first_index + 7, "both groups drained");
    for (int i = 0; i < 4; i++)
      check(drained_flits[first_index + i] == 2 * 256 + i, "group 2 drains first, in word order");
    for (int i = 0; i < 3; i++)
      check(drained_flits[first_index + 4 + i] == 5 * 256 + i, "group 5 drains second, in word order");
    ahb_expect(ADDRESS_STATUS, {16'd0, 8'd6, 8'd1}, '1);
    ahb_expect(group_address(2, 3), 32'h0000_0001, '1);
    ahb_expect(group_address(5, 3), 32'h0000_0001, '1);
    // next round starts clean, and a poisoned drain read is counted
    next_drain_poison = 4'b0110;
    complete_group(5, 64'h1, 3);
    wait_idle();
    core_cycles(50);
    check_counters();
  endtask

  // CLOSE, CLEAR AND REFUSED WRITES
  task automatic test_close();
    logic [31:0] data;

    $display("test close");
    open_group(3, 64'h0000_00F0_0000_0000, 6, 0);
    // refused while OPEN
    ahb_write(group_address(3, 0), 32'h1, 1'b1);
    ahb_write(group_address(3, 1), 32'h1, 1'b1);
    ahb_write(group_address(3, 2), 32'h1006, 1'b1);
    ahb_write(group_address(3, 3), 32'h0, 1'b1);
    ahb_expect(group_address(3, 1), 32'h0000_00F0, '1);
    ahb_expect(group_address(3, 2), 32'h0000_1006, '1);
    send(3, 0, 1, 36, 0);
    send(3, 1, 3, 37, 38);
    send(3, 5, 1, 39, 0);
    wait_idle();
    // Reports are held back, so the group stays CLOSING while a write arrives.
    send(3, 2, 1, 36, 0);
    core_cycles(4);
    aligner_hold = 1'b1;
    ahb_write(group_address(3, 2), 32'h0000_0006, 1'b0);
    ahb_read(group_address(3, 3), data, 1'b0);
    check(data[1:0] == 2'd3, "group 3 is CLOSING while an update is unwritten");
    send(3, 3, 1, 37, 0);
    ahb_write(group_address(3, 0), 32'h1, 1'b1);
    ahb_write(group_address(3, 2), 32'h1006, 1'b1);
    aligner_hold = 1'b0;
    wait_idle();
    wait_state(3, 0);
    check(cleared_words.size() >= 6, "one clear for each word of the group");
    // traffic to the closed group is dropped
    send(3, 0, 1, 36, 0);
    send(3, 4, 3, 36, 37);
    wait_idle();
    // refused opens: no mask, zero length, length above WORDS, reserved type
    ahb_write(group_address(6, 2), 32'h0000_1004, 1'b1);
    ahb_write(group_address(6, 0), 32'h0000_0001, 1'b0);
    ahb_write(group_address(6, 2), 32'h0000_1000, 1'b1);
    ahb_write(group_address(6, 2), 32'h0000_1000 | (WORDS + 1), 1'b1);
    ahb_write(group_address(6, 2), 32'h0000_1304, 1'b1);
    ahb_expect(group_address(6, 3), 32'h0, '1);
    ahb_write(group_address(6, 2), 32'h0000_0204, 1'b0);
    ahb_expect(group_address(6, 2), 32'h0000_0204, '1);
    ahb_write(group_address(6, 2), 32'h0000_1000 | WORDS, 1'b0);
    ahb_expect(group_address(6, 2), 32'h0000_1000 | WORDS, '1);
    // reopened group 3 starts every word as first
    open_group(3, 64'h0000_00F0_0000_0000, 6, 1);
    for (int word = 0; word < 6; word++)
      send(3, word, 1, 36, 0);
    wait_idle();
    // refused while DRAINING
    complete_group(3, 64'h0000_00F0_0000_0000, 6);
    wait_idle();
    credits_to_give = 1;
    core_cycles(40);
    ahb_read(group_address(3, 3), data, 1'b0);
    check(data[1:0] == 2'd2, "group 3 DRAINING on one credit");
    ahb_write(group_address(3, 2), 32'h0000_0006, 1'b1);
    credits_to_give = 8;
    wait_idle();
    ahb_expect(group_address(3, 3), 32'h0000_0001, '1);
    check_counters();
  endtask

  // BUS ERRORS AND BACK TO BACK TRANSFERS
  task automatic test_bus();
    logic [31:0] data;
    bit          error;
    int          access_before;

    $display("test bus");
    access_before = access_count;
    ahb_transfer(1'b0, ADDRESS_ID, '0, 3'd1, data, error);
    check(error, "halfword read answered OKAY");
    ahb_transfer(1'b1, ADDRESS_IRQ_ENABLE, 32'h3FF, 3'd0, data, error);
    check(error, "byte write answered OKAY");
    ahb_transfer(1'b0, 12'h016, '0, 3'd2, data, error);
    check(error, "unaligned read answered OKAY");
    core_cycles(10);
    check(access_count == access_before, "a refused size reached the core");
    ahb_read(12'h00C, data, 1'b1);
    ahb_read(12'h01C, data, 1'b1);
    ahb_read(12'h048, data, 1'b1);
    ahb_read(12'h0FC, data, 1'b1);
    ahb_read(group_address(GROUPS, 0), data, 1'b1);
    ahb_read(12'hFFC, data, 1'b1);
    ahb_write(ADDRESS_ID, 32'h0, 1'b1);
    ahb_write(ADDRESS_CONFIG, 32'h0, 1'b1);
    ahb_write(ADDRESS_STATUS, 32'h0, 1'b1);
    ahb_write(12'h00C, 32'h0, 1'b1);
    ahb_expect(ADDRESS_ID, 32'h4352_4501, '1);
    ahb_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_F155, 1'b0);
    ahb_expect(ADDRESS_IRQ_ENABLE, 32'h0000_0155, '1);
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h6, 1'b0);
    // a write to GSTATUS is read-only, not refused
    ahb_expect(ADDRESS_ERR_STATUS, 32'h0, 32'h100);
    ahb_write(group_address(1, 3), 32'h0, 1'b1);
    ahb_expect(ADDRESS_ERR_STATUS, 32'h0, 32'h100);
    ahb_write(group_address(1, 2), 32'h0000_1000, 1'b1);
    ahb_expect(ADDRESS_ERR_STATUS, 32'h100, 32'h100);
    ahb_write(ADDRESS_ERR_STATUS, 32'h100, 1'b0);
    ahb_expect(ADDRESS_ERR_STATUS, 32'h0, 32'h100);
    // back to back: the next address phase waits in the last data cycle
    access_before = access_count;
    ahb_back_to_back();
    core_cycles(10);
    check(access_count == access_before + 3, $sformatf("%0d core accesses for 3 pipelined transfers", access_count - access_before));
    ahb_write(ADDRESS_INJECT, 32'h0, 1'b0);
    ahb_expect(group_address(7, 0), 32'hA5A5_0001, '1);
    ahb_write(group_address(7, 0), 32'h0, 1'b0);
    check_counters();
  endtask

  task automatic ahb_back_to_back();
    logic [31:0] address [3];
    logic [31:0] data [3];
    bit          write [3];

    address[0] = 32'(ADDRESS_INJECT);
    address[1] = 32'(ADDRESS_INJECT);
    address[2] = 32'(group_address(7, 0));
    data[0] = 32'h0000_0051;
    data[1] = 32'h0;
    data[2] = 32'hA5A5_0001;
    write[0] = 1'b1;
    write[1] = 1'b0;
    write[2] = 1'b1;
    if ($time != bus_aligned_at)
      bus_cycles(1);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address[0][11:0];
    ahb_hwrite = write[0];
    ahb_hsize = 3'd2;
    bus_edge();
    for (int i = 0; i < 3; i++) begin
      ahb_hwdata = data[i];
      if (i < 2) begin
        ahb_haddr = address[i + 1][11:0];
        ahb_hwrite = write[i + 1];
      end
      else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      do
        bus_edge();
      while (!sampled_ready);
      check(!sampled_response, $sformatf("pipelined transfer %0d answered ERROR", i));
      if (i == 1)
        check(sampled_read_data == 32'h0000_0051, $sformatf("pipelined read 0x%08x", sampled_read_data));
    end
  endtask

  // INJECTION BITS
  task automatic test_inject();
    $display("test inject");
    open_group(1, 64'hFF, 8, 0);
    ahb_write(ADDRESS_INJECT, 32'h0000_003A, 1'b0);   // lane 2, predict, persist, count 3
    ahb_expect(ADDRESS_INJECT, 32'h0000_003A, '1);
    for (int i = 0; i < 5; i++)
      send(1, i, 1, i, 0);
    wait_idle();
    ahb_expect(ADDRESS_INJECT, 32'h0000_000A, '1);
    complete_group(1, 64'hFF, 8);
    wait_idle();
    // drains do not count
    ahb_write(ADDRESS_INJECT, 32'h0000_0025, 1'b0);   // lane 1, stored residues, count 2
    credits_to_give = 8;
    wait_idle();
    check(drained_flits.size() == 8, "group 1 drained");
    ahb_expect(ADDRESS_INJECT, 32'h0000_0025, '1);
    send(1, 0, 1, 0, 0);
    send(1, 1, 3, 0, 1);
    send(1, 2, 1, 0, 0);
    wait_idle();
    ahb_expect(ADDRESS_INJECT, 32'h0000_0005, '1);
    ahb_write(ADDRESS_INJECT, 32'h0000_00F3, 1'b0);   // lane 3, count 15
    for (int i = 0; i < 4; i++)
      send(1, i, 3, i, i + 1);
    wait_idle();
    ahb_write(ADDRESS_INJECT, 32'h0000_0000, 1'b0);   // a count of 0 cancels
    send(1, 5, 1, 5, 0);
    wait_idle();
    ahb_expect(ADDRESS_INJECT, 32'h0000_0000, '1);
  endtask

  // REPLAY, ERRORS AND INTERRUPT
  task automatic test_errors();
    logic [31:0] data;

    $display("test errors");
    open_group(0, 64'h3, 2, 0);
    send(0, 0, 1, 0, 0);
    send(0, 1, 1, 0, 0);
    core_cycles(9);
    // a replay: squash, hold the issue, write late
    core_cycles(1);
    ctl_squash = 1'b1;
    aligner_hold = 1'b1;
    count_event(COUNT_CORRECTED, 1, BIT_CORRECTED);
    core_cycles(1);
    ctl_squash = 1'b0;
    send(0, 0, 1, 1, 0);
    ahb_expect(ADDRESS_STATUS, 32'h0000_0003, 32'h3);
    aligner_hold = 1'b0;
    wait_idle();
    ahb_expect(ADDRESS_STATUS, 32'h0000_0001, 32'h3);
    check(irq_error == 1'b0, "irq_error on a corrected error");
    // an uncorrectable write report raises the interrupt, enabled at reset
    send_plan(0, 1, 1, 1, 0, '{overflow: 2'b00, poison: 2'b10, uncorrectable: 2'b10});
    wait_idle();
    bus_cycles(4);
    check(irq_error == 1'b1, "irq_error after an uncorrectable error");
    ahb_write(ADDRESS_ERR_STATUS, 32'h2, 1'b0);
    bus_cycles(8);
    check(irq_error == 1'b0, "irq_error after the clear");
    // malformed flits count and raise the interrupt once enabled
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h80, 1'b0);
    core_cycles(1);
    hdr_malformed = 2'b11;
    count_event(COUNT_MALFORMED, 2, BIT_MALFORMED);
    core_cycles(1);
    hdr_malformed = 2'b01;
    count_event(COUNT_MALFORMED, 1, BIT_MALFORMED);
    core_cycles(1);
    hdr_malformed = 2'b00;
    bus_cycles(8);
    check(irq_error == 1'b1, "irq_error after malformed flits");
    check_counters();
    ahb_write(ADDRESS_ERR_STATUS, 32'h3FF, 1'b0);
    bus_cycles(8);
    check(irq_error == 1'b0, "irq_error after clearing all");
    // a credit pulse at a count of 255 is an overflow
    credits_to_give = 300;
    core_cycles(350);
    ahb_expect(ADDRESS_STATUS, {16'd0, 8'd255, 8'd1}, '1);
    ahb_expect(ADDRESS_ERR_STATUS, 32'h200, 32'h200);
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h6, 1'b0);
    check_counters();
  endtask

  // CORE RESET ALONE
  task automatic test_core_reset();
    logic [31:0] data;
    bit          error;
    int          low_cycles;

    $display("test core_reset");
    open_group(0, 64'hF, 4, 0);
    for (int i = 0; i < 30; i++)
      send(0, i % 4, 3, i % 4, (i + 1) % 4);
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h3, 1'b0);
    core_cycles(8);
    // reset in mid-traffic and in mid-access
    fork
      begin
        ahb_transfer(1'b0, ADDRESS_ID, '0, 3'd2, data, error);
        check(error, "access across the core reset answered OKAY");
      end
      begin
        bus_cycles(1);
        set_core_reset(1'b0);
        update_queue.delete();
        credits_to_give = 3;
      end
    join
    core_cycles(6);
    // the first access after the release finds the sweep running
    set_core_reset(1'b1);
    credits_to_give = 2;
    fork
      begin
        // counted from the first cycle with the reset released
        low_cycles = 0;
        while (!ctl_ready) begin
          low_cycles++;
          core_cycles(1);
        end
      end
      begin
        bus_cycles(1);
        ahb_read(ADDRESS_ID, data, 1'b1);
      end
    join
    ahb_read(ADDRESS_ID, data, 1'b0);
    check(data == 32'h4352_4501, "first access after the sweep");
    ahb_expect(ADDRESS_IRQ_ENABLE, 32'h6, '1);
    ahb_expect(ADDRESS_STATUS, {16'd0, 8'd2, 8'd1}, '1);
    ahb_expect(group_address(0, 3), 32'h0, '1);
    ahb_expect(group_address(0, 0), 32'h0, '1);
    check(credit_pulse == 1'b0, "credit pulses stopped");
    $display("  ctl_ready low for %0d cycles after the reset", low_cycles);
    check(low_cycles == SWEEP_CYCLES, "sweep length");
    // an access in the cycle in which ctl_ready rises, at several bus phases
    for (int phase = 0; phase < 8; phase++) begin
      core_cycles(phase);
      core_reset(2);
      while (!ctl_ready)
        core_cycles(1);
      bus_start_now = 1'b1;
      ahb_read(ADDRESS_ID, data, 1'b0);
    end
  endtask

  // THE SWEEP CLEARS EVERY WORD
  task automatic test_sweep();
    $display("test sweep");
    for (int g = 0; g < GROUPS; g++)
      open_group(g, 64'h1 << g, WORDS, 0);
    for (int s = 0; s < SLOTS; s += 3)
      send(s / WORDS, s % WORDS, 1, s / WORDS, 0);
    wait_idle();
    core_reset(3);
    wait_ready();
    for (int g = 0; g < GROUPS; g++)
      open_group(g, 64'h3 << g, WORDS, 0);
    for (int s = 0; s < SLOTS; s++)
      send(s / WORDS, s % WORDS, 1, s / WORDS + 1, 0);
    wait_idle();
    check_counters();
  endtask

  // BUS RESET ALONE
  task automatic test_bus_reset();
    logic [31:0] data;
    logic [31:0] enable_before;
    bit          error;
    int          access_before;
    int          performed;
    int          completed_abandoned;

    $display("test bus_reset");
    open_group(0, 64'hFF, 8, 0);
    completed_abandoned = 0;
    // The reset lands at every point of the access, at many phases of the two clocks.
    for (int attempt = 0; attempt < 90; attempt++) begin
      int delay;

      delay = attempt % 9;
      ahb_write(ADDRESS_IRQ_ENABLE, 32'h6, 1'b0);
      core_cycles(attempt % 7);
      for (int i = 0; i < 24; i++)
        send(0, i % 8, 1, (i / 8) + 3 * (attempt % 2), 0);
      access_before = access_count;
      // abandon a write in flight, then access in the first cycle after the reset
      fork
        ahb_transfer(1'b1, ADDRESS_IRQ_ENABLE, 32'h1F0, 3'd2, data, error);
        begin
          bus_cycles(1 + delay);
          hresetn = 1'b0;
        end
      join
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      // delays 0, 3 and 6 give a reset of one cycle
      bus_cycles(delay % 3);
      bus_edge();
      if (delay % 3 != 0)
        check(sampled_ready && !sampled_response, "bus outputs during hresetn");
      hresetn = 1'b1;
      ahb_write(ADDRESS_INJECT, 32'h0000_0010 + attempt % 16, 1'b0);
      core_cycles(10);
      performed = access_count - access_before;
      ahb_read(ADDRESS_IRQ_ENABLE, data, 1'b0);
      check(data == 32'h6 || data == 32'h1F0, "abandoned write left a third value");
      if (data == 32'h1F0)
        completed_abandoned++;
      check(performed == ((data == 32'h1F0) ? 2 : 1),
            $sformatf("%0d core accesses for delay %0d (abandoned write %0s)", performed, delay, data == 32'h1F0 ? "done" : "dropped"));
      ahb_expect(ADDRESS_INJECT, 32'h0000_0010 + attempt % 16, '1);
      ahb_write(ADDRESS_INJECT, 32'h0, 1'b0);
      wait_idle();
    end
    $display("  %0d of 90 abandoned writes completed in the core", completed_abandoned);
    // nothing is invented while idle
    access_before = access_count;
    bus_cycles(50);
    check(access_count == access_before, "core access without a bus transfer");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h6, 1'b0);
    check_counters();
  endtask

  // UPDATES AGAINST A DRAIN START
  // A one-word group of one child completes with every admitted update. Updates
  // at a steady period sweep the cycles in which its drain is chosen and started.
  task automatic test_start_race();
    $display("test start_race");
    open_group(1, 64'h1, 1, 0);
    open_group(9, 64'h1, 1, 0);
    credits_to_give = 255;
    for (int period = 6; period < 18; period++)
      for (int repeat_index = 0; repeat_index < 6; repeat_index++) begin
        send(1, 0, 1, 0, 0);
        send(9, 0, 1, 0, 0);
        core_cycles(period);
      end
    wait_idle();
    $display("  %0d flits drained", drained_flits.size());
    check(drained_flits.size() > 20, "the groups drain between updates");
    check_counters();
  endtask

  // RANDOM TRAFFIC
  task automatic test_random(int seed);
    int          rounds;
    int          g;
    int          word;
    int          children;
    logic [63:0] mask;
    logic [31:0] data;

    $display("test random seed %0d", seed);
    void'($urandom(seed));
    for (g = 0; g < GROUPS; g++) begin
      mask = '0;
      children = 1 + $urandom_range(0, 5);
      for (int c = 0; c < children; c++)
        mask[$urandom_range(0, 63)] = 1'b1;
      if (g % 4 != 3)
        open_group(g, mask, 1 + $urandom_range(0, WORDS - 1), $urandom_range(0, 2));
    end
    for (rounds = 0; rounds < 40; rounds++) begin
      for (int i = 0; i < 60; i++) begin
        g = $urandom_range(0, GROUPS - 1);
        word = $urandom_range(0, WORDS - 1);
        if ($urandom_range(0, 3) != 0 && model_group[g].length > 0)
          word = $urandom_range(0, model_group[g].length - 1);
        if ($urandom_range(0, 9) == 0)
          send_plan(g, word, $urandom_range(1, 3), pick_child(g), pick_child(g),
                    '{overflow: 2'($urandom_range(0, 3)), poison: 2'($urandom_range(0, 1)), uncorrectable: 2'b00});
        else
          send(g, word, $urandom_range(1, 3), pick_child(g), pick_child(g));
      end
      credits_to_give = $urandom_range(0, 12);
      if ($urandom_range(0, 4) == 0) begin
        g = $urandom_range(0, GROUPS - 1);
        ahb_write_any(group_address(g, 2), 32'h0000_0000);
      end
      if ($urandom_range(0, 4) == 0) begin
        g = $urandom_range(0, GROUPS - 1);
        mask = 64'h1 << $urandom_range(0, 63);
        ahb_write_any(group_address(g, 0), mask[31:0]);
        ahb_write_any(group_address(g, 1), mask[63:32]);
        ahb_write_any(group_address(g, 2), 32'h1000 | $urandom_range(1, WORDS));
      end
      if ($urandom_range(0, 7) == 0)
        next_drain_poison = 4'($urandom_range(0, 15));
      core_cycles($urandom_range(10, 80));
    end
    credits_to_give = 255;
    wait_idle();
    check_counters();
  endtask

  function automatic int pick_child(int g);
    int child;

    child = $urandom_range(0, 63);
    if ($urandom_range(0, 4) != 0)
      for (int tries = 0; tries < 64; tries++)
        if (model_group[g].mask[child])
          break;
        else
          child = $urandom_range(0, 63);
    return child;
  endfunction

  // A write whose answer depends on the group state at that moment.
  task automatic ahb_write_any(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit          error;

    ahb_transfer(1'b1, address, data, 3'd2, read_data, error);
  endtask

  // RUN
  task automatic run_tests(string test);
    int seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (test == "all" || test == "reset_values")
      test_reset_values();
    if (test == "all" || test == "admission") begin
      restart();
      test_admission();
    end
    if (test == "all" || test == "forwarding") begin
      restart();
      test_forwarding();
    end
    if (test == "all" || test == "drain") begin
      restart();
      test_drain();
    end
    if (test == "all" || test == "close") begin
      restart();
      test_close();
    end
    if (test == "all" || test == "bus") begin
      restart();
      test_bus();
    end
    if (test == "all" || test == "inject") begin
      restart();
      test_inject();
    end
    if (test == "all" || test == "errors") begin
      restart();
      test_errors();
    end
    if (test == "all" || test == "core_reset") begin
      restart();
      test_core_reset();
    end
    if (test == "all" || test == "sweep") begin
      restart();
      test_sweep();
    end
    if (test == "all" || test == "bus_reset") begin
      restart();
      test_bus_reset();
    end
    if (test == "all" || test == "start_race") begin
      restart();
      test_start_race();
    end
    if (test == "all" || test == "random") begin
      restart();
      test_random(seed);
    end
  endtask

  task automatic restart();
    wait_idle();
    start_both();
    drained_flits.delete();
    cleared_words.delete();
  endtask

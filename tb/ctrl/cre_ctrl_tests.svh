// Directed and random tests of the slot controller bench.

  // REGISTER RESET VALUES
  task automatic test_reset_values();
    $display("test reset_values");
    ahb_expect(ADDRESS_ID, 32'h4352_4505, '1);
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
    send(0, 1, 3, 1, 1);       // same child on both streams, sent one after the other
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
    ahb_expect(ADDRESS_ID, 32'h4352_4505, '1);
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
    check(data == 32'h4352_4505, "first access after the sweep");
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
      // Abandon a write in flight, then access in the first cycle after the
      // reset. The master is reset with the slave, so the address phase comes
      // first and the reset lands from its data phase on.
      if ($time != bus_aligned_at)
        bus_cycles(1);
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
    open_group(GROUPS - 1, 64'h1, 1, 0);
    credits_to_give = 255;
    for (int period = 6; period < 18; period++)
      for (int repeat_index = 0; repeat_index < 6; repeat_index++) begin
        send(1, 0, 1, 0, 0);
        send(GROUPS - 1, 0, 1, 0, 0);
        core_cycles(period);
      end
    wait_idle();
    $display("  %0d flits drained", drained_flits.size());
    check(drained_flits.size() > 20, "the groups drain between updates");
    check_counters();
  endtask

  // EPOCHS AND REOPENING
  // A flit taken before its group reopens belongs to the finished round, even
  // when it is issued after the reopening.
  task automatic test_epoch();
    logic [31:0] data;
    int          closed_before;
    int          outcome_closed;
    int          outcome_admitted;
    int          flits_before;
    bit          group_epoch;

    $display("test epoch");
    open_group(6, 64'h3, 2, 0);
    complete_group(6, 64'h3, 2);
    wait_idle();

    // retries wait at the aligner while the group drains
    updates_held = 1'b1;
    send(6, 0, 1, 0, 0);
    send(6, 1, 3, 1, 0);
    words_held = 1'b1;
    credits_to_give = 2;
    core_cycles(40);
    check(drained_flits.size() == 2, $sformatf("%0d drains issued for group 6", drained_flits.size()));
    ahb_expect(group_address(6, 3), 32'h0000_0202, '1);
    send(6, 0, 1, 1, 0);
    words_held = 1'b0;
    core_cycles(10);
    ahb_expect(group_address(6, 3), 32'h0000_0001, '1);
    send(6, 0, 1, 0, 0);
    updates_held = 1'b0;
    wait_idle();
    ahb_expect(ADDRESS_COUNTER + 12'(4 * COUNT_CLOSED), 32'd4, '1);
    ahb_expect(ADDRESS_COUNTER + 12'(4 * COUNT_DUPLICATE), 32'd0, '1);
    ahb_expect(group_address(6, 3), 32'h0000_0001, '1);

    // a pair whose stream 1 flit was taken in the finished round
    group_epoch = model_group[6].epoch;
    queue_update(6, 1, 3, 0, 1, {~group_epoch, group_epoch}, '{default: '0});
    send(6, 1, 2, 0, 1);
    wait_idle();
    ahb_expect(ADDRESS_COUNTER + 12'(4 * COUNT_CLOSED), 32'd5, '1);
    ahb_expect(group_address(6, 3), 32'h0000_0101, '1);

    // a flit taken while the group is CLOSED is dropped once software opens it
    updates_held = 1'b1;
    send(7, 0, 1, 0, 0);
    open_group(7, 64'h3, 1, 0);
    send(7, 0, 1, 0, 0);
    updates_held = 1'b0;
    wait_idle();
    ahb_expect(ADDRESS_COUNTER + 12'(4 * COUNT_CLOSED), 32'd6, '1);

    // and so is one taken before a close and the next open
    updates_held = 1'b1;
    send(7, 0, 1, 1, 0);
    ahb_write(group_address(7, 2), 32'h0000_0001, 1'b0);
    wait_state(7, 0);
    open_group(7, 64'h3, 1, 0);
    updates_held = 1'b0;
    wait_idle();
    ahb_expect(ADDRESS_COUNTER + 12'(4 * COUNT_CLOSED), 32'd7, '1);
    ahb_expect(group_address(7, 3), 32'h0000_0001, '1);
    check_counters();

    // The next round's flit is taken at every cycle around the reopening of a
    // one-word group, so the model decides each edge case.
    open_group(5, 64'h1, 1, 0);
    credits_to_give = 100;
    outcome_closed = 0;
    outcome_admitted = 0;
    for (int offset = 0; offset < 14; offset++) begin
      flits_before = drained_flits.size();
      send(5, 0, 1, 0, 0);
      while (drained_flits.size() == flits_before)
        core_cycles(1);
      core_cycles(offset);
      closed_before = model_count[COUNT_CLOSED];
      send(5, 0, 1, 0, 0);
      wait_idle();
      if (model_count[COUNT_CLOSED] > closed_before) begin
        outcome_closed++;
        check(drained_flits.size() == flits_before + 1, "a dropped flit completes nothing");
      end
      else begin
        outcome_admitted++;
        check(drained_flits.size() == flits_before + 2, "an admitted flit completes the next round");
      end
    end
    $display("  around the reopening: %0d next-round flits dropped as closed, %0d admitted", outcome_closed, outcome_admitted);
    check(outcome_closed > 0 && outcome_admitted > 0, "the sweep misses one side of the reopening");
    check_counters();
  endtask

  // RESULT OVERFLOW IN ERR_STATUS
  // Bit 10 is read through expect_bit10, which holds it to the model's value
  // in the read's EXECUTE cycle.
  task automatic expect_bit10(bit expected);
    logic [31:0] data;

    ahb_read(ADDRESS_ERR_STATUS, data, 1'b0);
    check(data[BIT_RESULT_OVERFLOW] == error_status_at_read[BIT_RESULT_OVERFLOW],
          $sformatf("ERR_STATUS bit 10 reads %0d, model %0d", data[BIT_RESULT_OVERFLOW], error_status_at_read[BIT_RESULT_OVERFLOW]));
    check(data[BIT_RESULT_OVERFLOW] == expected, $sformatf("ERR_STATUS bit 10 reads %0d, expected %0d", data[BIT_RESULT_OVERFLOW], expected));
    check(data[31:ERRORS] == '0, $sformatf("ERR_STATUS reads 0x%08x above bit 10", data));
  endtask

  task automatic expect_irq(bit expected, string what);
    bus_cycles(8);
    check(irq_error == expected, $sformatf("irq_error %0b %s", irq_error, what));
  endtask

  // A one-child group of one word completes with one update whose write
  // report overflows, and drains on the next credit.
  task automatic overflow_pending(int g);
    send_plan(g, 0, 1, 0, 0, '{overflow: 2'b01, poison: 2'b00, uncorrectable: 2'b00});
    wait_traffic();
  endtask

  task automatic overflow_drain(int g);
    overflow_pending(g);
    credits_to_give = 1;
    wait_idle();
  endtask

  task automatic test_result_overflow();
    logic [31:0] data;
    bit          error;
    int          meets_before;
    int          met;
    int          sets;

    $display("test result_overflow");
    open_group(1, 64'h1, 1, 0);
    open_group(2, 64'h3, 3, 0);
    open_group(5, 64'h1, 1, 2);

    // a drain without overflow leaves the bit clear; one with overflow sets it
    complete_group(5, 64'h1, 1);
    complete_group(2, 64'h3, 3);
    credits_to_give = 4;
    wait_idle();
    check(drained_flits.size() == 4, "both groups drained");
    expect_bit10(1'b0);
    send_plan(2, 1, 1, 0, 0, '{overflow: 2'b10, poison: 2'b00, uncorrectable: 2'b00});
    complete_group(2, 64'h3, 3);
    wait_traffic();
    expect_bit10(1'b0);
    credits_to_give = 3;
    wait_idle();
    expect_bit10(1'b1);
    check_counters();

    // sticky, cleared only by a 1 in bit 10
    ahb_write(ADDRESS_ERR_STATUS, 32'h0, 1'b0);
    expect_bit10(1'b1);
    ahb_write(ADDRESS_ERR_STATUS, ERRORS_ALL & ~(32'h1 << BIT_RESULT_OVERFLOW), 1'b0);
    expect_bit10(1'b1);
    complete_group(5, 64'h1, 1);
    credits_to_give = 1;
    wait_idle();
    expect_bit10(1'b1);
    ahb_write(ADDRESS_ERR_STATUS, 32'hFFFF_FC00, 1'b0);
    expect_bit10(1'b0);
    check_counters();

    // the interrupt with and without the enable
    overflow_drain(1);
    expect_bit10(1'b1);
    expect_irq(1'b0, "with bit 10 set and the reset enables");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h0000_0400, 1'b0);
    ahb_expect(ADDRESS_IRQ_ENABLE, 32'h0000_0400, '1);
    expect_irq(1'b1, "with bit 10 set and enabled");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h0000_03FF, 1'b0);
    expect_irq(1'b0, "with bit 10 set and every other bit enabled");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0);
    ahb_expect(ADDRESS_IRQ_ENABLE, ERRORS_ALL, '1);
    expect_irq(1'b1, "with every bit enabled");
    ahb_write(ADDRESS_ERR_STATUS, 32'h0000_0400, 1'b0);
    expect_irq(1'b0, "after bit 10 is cleared");
    overflow_drain(1);
    expect_irq(1'b1, "after bit 10 is set while enabled");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h0000_0006, 1'b0);
    expect_irq(1'b0, "after the enable of bit 10 is cleared");

    // A clear of bit 10 meets the header of an overflow flit: the credit
    // that starts the drain comes a cycle later at each step, so the header
    // passes through the clear's APPLY cycle.
    meets_before = set_meets_clear;
    for (int offset = 0; offset < 24; offset++) begin
      overflow_pending(1);
      met = set_meets_clear;
      fork
        ahb_write(ADDRESS_ERR_STATUS, 32'h0000_0400, 1'b0);
        begin
          core_cycles(offset);
          credits_to_give = 1;
        end
      join
      wait_idle();
      ahb_read(ADDRESS_ERR_STATUS, data, 1'b0);
      check(data[BIT_RESULT_OVERFLOW] == error_status_at_read[BIT_RESULT_OVERFLOW],
            $sformatf("offset %0d: ERR_STATUS bit 10 reads %0d, model %0d", offset, data[BIT_RESULT_OVERFLOW],
                      error_status_at_read[BIT_RESULT_OVERFLOW]));
      if (set_meets_clear != met)
        check(data[BIT_RESULT_OVERFLOW] == 1'b1, $sformatf("offset %0d: bit 10 cleared in the cycle of its set", offset));
      ahb_write(ADDRESS_ERR_STATUS, 32'h0000_0400, 1'b0);
    end
    $display("  a set met the clear of bit 10 %0d times, a clear came in the next cycle %0d times",
             set_meets_clear - meets_before, clear_after_set);
    check(set_meets_clear > meets_before, "no clear met the set of bit 10 in one cycle");
    check(clear_after_set > 0, "no clear of bit 10 came in the cycle after its set");

    // Overflow and plain drains flow while bit 10 is read and cleared; each
    // read is held to the model of its cycle.
    open_group(3, 64'h3, 2, 0);
    sets = 0;
    for (int round_index = 0; round_index < 24; round_index++) begin
      if (round_index % 3 != 2)
        send_plan(1, 0, 1, 0, 0, '{overflow: 2'b01, poison: 2'b00, uncorrectable: 2'b00});
      else
        send(1, 0, 1, 0, 0);
      complete_group(3, 64'h3, 2);
      credits_to_give = $urandom_range(1, 3);
      for (int access = 0; access < 3; access++) begin
        core_cycles($urandom_range(0, 6));
        ahb_read(ADDRESS_ERR_STATUS, data, 1'b0);
        check(data[BIT_RESULT_OVERFLOW] == error_status_at_read[BIT_RESULT_OVERFLOW],
              $sformatf("in traffic: ERR_STATUS bit 10 reads %0d, model %0d", data[BIT_RESULT_OVERFLOW],
                        error_status_at_read[BIT_RESULT_OVERFLOW]));
        sets += data[BIT_RESULT_OVERFLOW];
        if ($urandom_range(0, 1))
          ahb_write(ADDRESS_ERR_STATUS, 32'h0000_0400, 1'b0);
      end
    end
    credits_to_give = 20;
    wait_idle();
    $display("  %0d of 72 reads in traffic found bit 10 set", sets);
    check(sets > 0 && sets < 72, "reads in traffic saw one value of bit 10 only");
    check_counters();

    // A core reset clears the bit and its enable. An access in the first bus
    // cycle after it meets the sweep.
    overflow_drain(1);
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h0000_0406, 1'b0);
    expect_irq(1'b1, "before the core reset");
    set_core_reset(1'b0);
    update_queue.delete();
    core_cycles(6);
    set_core_reset(1'b1);
    ahb_transfer(1'b0, ADDRESS_ERR_STATUS, '0, 3'd2, data, error);
    check(error, "an access in the first cycle after the core reset answered OKAY");
    wait_ready();
    ahb_expect(ADDRESS_IRQ_ENABLE, 32'h0000_0006, '1);
    expect_bit10(1'b0);
    expect_irq(1'b0, "after the core reset");
    check_counters();

    // A bus reset alone leaves both. An access in the first bus cycle after
    // it is taken.
    open_group(1, 64'h1, 1, 0);
    overflow_drain(1);
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h0000_0406, 1'b0);
    expect_irq(1'b1, "before the bus reset");
    hresetn = 1'b0;
    bus_cycles(1);
    check(irq_error == 1'b0, "irq_error during the bus reset");
    bus_cycles(3);
    bus_edge();
    hresetn = 1'b1;
    expect_bit10(1'b1);
    ahb_expect(ADDRESS_IRQ_ENABLE, 32'h0000_0406, '1);
    expect_irq(1'b1, "after the bus reset");
    // and an access in the first cycle after a bus reset that clears the bit is taken too
    hresetn = 1'b0;
    bus_cycles(4);
    bus_edge();
    hresetn = 1'b1;
    ahb_write(ADDRESS_ERR_STATUS, 32'h0000_0400, 1'b0);
    expect_bit10(1'b0);
    expect_irq(1'b0, "after bit 10 is cleared behind a bus reset");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h0000_0006, 1'b0);
    check_counters();
  endtask

  // COUNTER SATURATION IN ERR_STATUS
  // Bit 11 is set in the cycle in which an event would carry a counter past
  // 0xFFFF. Squashes and malformed flits come straight from the cycle model,
  // drops, stored-word failures and uncorrectable updates from updates and
  // their write reports, and results from drains.
  localparam logic [31:0] SATURATED = 32'h0000_0800;

  task automatic expect_bit11(bit expected, string what);
    logic [31:0] data;

    ahb_read(ADDRESS_ERR_STATUS, data, 1'b0);
    check(data[ERRORS-1:0] == error_status_at_read,
          $sformatf("ERR_STATUS 0x%03x, model 0x%03x, %s", data[ERRORS-1:0], error_status_at_read, what));
    check(data[BIT_COUNTER_SATURATED] == expected,
          $sformatf("ERR_STATUS bit 11 reads %0d, expected %0d, %s", data[BIT_COUNTER_SATURATED], expected, what));
    check(data[31:ERRORS] == '0, $sformatf("ERR_STATUS reads 0x%08x above bit 11", data));
  endtask

  task automatic expect_count(int counter, int expected, string what);
    logic [31:0] data;

    ahb_read(ADDRESS_COUNTER + 12'(4 * counter), data, 1'b0);
    check(int'(data) == model_count[counter], $sformatf("counter %0d reads %0d, model %0d, %s", counter, data,
                                                        model_count[counter], what));
    check(int'(data) == expected, $sformatf("counter %0d reads %0d, expected %0d, %s", counter, data, expected, what));
  endtask

  // The step before must have carried the counter, and bit 11 is cleared after.
  task automatic expect_saturated(int counter, string what);
    wait_idle();
    expect_count(counter, 65535, what);
    expect_bit11(1'b1, what);
    ahb_write(ADDRESS_ERR_STATUS, SATURATED, 1'b0);
    expect_bit11(1'b0, {what, ", then cleared"});
  endtask

  // Queued updates and direct events run far longer than wait_idle allows.
  task automatic wait_fill();
    int waited;

    waited = 0;
    while ((update_queue.size() > 0 || squash_cycles > 0 || malformed_flits > 0) && waited < 200000) begin
      core_cycles(1);
      waited++;
    end
    check(waited < 200000, "the counters never fill");
    wait_idle();
  endtask

  // The next register access gets a squash or malformed flits at an offset
  // from its EXECUTE cycle.
  task automatic arm_trigger(int offset, bit squash, int malformed);
    trigger_offset = offset;
    trigger_squash = squash;
    trigger_malformed = malformed;
    trigger_started = 1'b0;
    trigger_armed = 1'b1;
  endtask

  // Two one-child groups of 15 words take turns, so that one drains while
  // the other collects its next round.
  task automatic result_rounds(int rounds);
    int  left;
    bit  queued;

    left = rounds;
    while (left > 0) begin
      for (int g = 6; g < 8 && left > 0; g++) begin
        queued = 1'b0;
        foreach (update_queue[i])
          queued = queued || update_queue[i].group == g;
        if (model_group[g].state == STATE_OPEN && model_group[g].complete == 0 && !queued) begin
          for (int word = 0; word < 15; word++)
            send(g, word, 1, 0, 0);
          left--;
        end
      end
      if (credits_to_give == 0 && model_credits < 32)
        credits_to_give = 32;
      core_cycles(1);
    end
    credits_to_give = 64;
    wait_fill();
  endtask

  task automatic test_counter_saturated();
    report_plan_t plan;
    int           uncorrectable;
    int           met;

    $display("test counter_saturated");
    ahb_expect(ADDRESS_ID, 32'h4352_4505, '1);
    ahb_expect(ADDRESS_IRQ_ENABLE, 32'h0000_0006, '1);
    ahb_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0);
    ahb_expect(ADDRESS_IRQ_ENABLE, ERRORS_ALL, '1);
    ahb_write(ADDRESS_IRQ_ENABLE, SATURATED, 1'b0);
    ahb_expect(ADDRESS_IRQ_ENABLE, SATURATED, '1);
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h0000_0006, 1'b0);
    direct_drive = 1'b1;

    // Group 0 has children 0 to 2, and 0 and 1 have added into both words,
    // so a pair of them is two duplicates and a pair of children 3 and 4 two
    // drops outside the mask. The reports are uncorrectable in lane 0 until
    // CNT_UNCORRECTABLE reaches 0xFFFF, and a third of them add stored-word
    // failures in lanes 1 to 3. The updates counter is cleared halfway so
    // that it stays below 0xFFFF.
    open_group(0, 64'h7, 2, 0);
    plan = '{overflow: 4'b0000, poison: 4'b0000, uncorrectable: 4'b0001};
    send_plan(0, 0, 3, 0, 1, plan);
    send_plan(0, 1, 3, 0, 1, plan);
    wait_idle();
    squash_cycles = 65535;
    malformed_flits = 65534;
    uncorrectable = 65535 - model_count[COUNT_UNCORRECTABLE];
    for (int i = 0; i < 65534; i++) begin
      plan.uncorrectable = i < uncorrectable ? 4'b0001 : 4'b0000;
      plan.poison = i < 21844 ? 4'b1110 : 4'b0000;
      if (i < 32767)
        send_plan(0, i % 2, 3, 3, 4, plan);
      else
        send_plan(0, i % 2, 3, 0, 1, plan);
      if (i == 32767) begin
        wait_traffic();
        ahb_write(ADDRESS_COUNTER + 12'(4 * COUNT_UPDATES), 32'h0, 1'b0);
      end
    end
    wait_fill();
    check_counters();
    expect_count(COUNT_CORRECTED, 65535, "reached by single events");
    expect_count(COUNT_UNCORRECTABLE, 65535, "reached by single events");
    expect_count(COUNT_POISON, 65532, "after failures in three lanes");
    expect_count(COUNT_DUPLICATE, 65534, "after pairs");
    expect_count(COUNT_MASK, 65534, "after pairs");
    expect_count(COUNT_MALFORMED, 65534, "after pairs");
    expect_bit11(1'b0, "with counters filled to 0xFFFF and below");

    // one event past 0xFFFF in each counter
    squash_cycles = 1;
    expect_saturated(COUNT_CORRECTED, "after a squash at 0xFFFF");
    send_plan(5, 0, 1, 0, 0, '{overflow: 4'b0000, poison: 4'b0000, uncorrectable: 4'b0001});
    expect_saturated(COUNT_UNCORRECTABLE, "after an uncorrectable update at 0xFFFF");
    send_plan(5, 0, 1, 0, 0, '{overflow: 4'b0000, poison: 4'b1111, uncorrectable: 4'b0000});
    expect_saturated(COUNT_POISON, "after failures in four lanes at 0xFFFC");
    send(0, 0, 3, 3, 4);
    expect_saturated(COUNT_MASK, "after two drops outside the mask at 0xFFFE");
    send(0, 1, 3, 0, 1);
    expect_saturated(COUNT_DUPLICATE, "after two duplicates at 0xFFFE");
    check_counters();

    // CNT_CORRECTED stays at 0xFFFF, so every squash sets bit 11. A squash
    // lands a cycle before a clear of bit 11, with it, and after it, and
    // where the set and the clear meet, the bit stays set.
    met = saturation_meets_clear;
    for (int offset = -1; offset <= 2; offset++) begin
      arm_trigger(offset, 1'b1, 0);
      ahb_write(ADDRESS_ERR_STATUS, SATURATED, 1'b0);
      wait_idle();
      expect_bit11(offset >= 0, $sformatf("after a squash at offset %0d from the clear of bit 11", offset));
      ahb_write(ADDRESS_ERR_STATUS, SATURATED, 1'b0);
    end
    check(saturation_meets_clear == met + 1,
          $sformatf("%0d saturating squashes met the clear of bit 11, expected 1", saturation_meets_clear - met));

    // The squash that would carry CNT_CORRECTED comes in its clearing cycle,
    // so it is counted from 0 and sets nothing. The pair that carries
    // CNT_MALFORMED from 0xFFFE comes a cycle before its clear.
    met = clear_meets_saturation;
    arm_trigger(0, 1'b1, 0);
    ahb_write(ADDRESS_COUNTER + 12'(4 * COUNT_CORRECTED), 32'h0, 1'b0);
    wait_idle();
    check(clear_meets_saturation == met + 1, "the saturating squash missed the clear of its counter");
    expect_count(COUNT_CORRECTED, 1, "after a squash in its clearing cycle");
    expect_bit11(1'b0, "after a squash in the clearing cycle of its counter at 0xFFFF");
    arm_trigger(-1, 1'b0, 2);
    ahb_write(ADDRESS_COUNTER + 12'(4 * COUNT_MALFORMED), 32'h0, 1'b0);
    wait_idle();
    expect_count(COUNT_MALFORMED, 0, "after a carrying pair a cycle before the clear");
    expect_bit11(1'b1, "after a carrying pair of malformed flits a cycle before the clear");
    check_counters();

    // the interrupt with and without the enable; CNT_MASK stays at 0xFFFF,
    // so a drop outside the mask sets bits 4 and 11
    ahb_write(ADDRESS_ERR_STATUS, ERRORS_ALL, 1'b0);
    send(0, 0, 1, 5, 0);
    wait_idle();
    ahb_write(ADDRESS_ERR_STATUS, 32'h0000_0010, 1'b0);
    expect_bit11(1'b1, "after a drop at 0xFFFF");
    expect_irq(1'b0, "with bit 11 set and the reset enables");
    ahb_write(ADDRESS_IRQ_ENABLE, SATURATED, 1'b0);
    expect_irq(1'b1, "with bit 11 set and enabled");
    ahb_write(ADDRESS_IRQ_ENABLE, ERRORS_ALL & ~SATURATED, 1'b0);
    expect_irq(1'b0, "with bit 11 set and every other bit enabled");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0);
    expect_irq(1'b1, "with every bit enabled");
    ahb_write(ADDRESS_ERR_STATUS, 32'h0, 1'b0);
    ahb_write(ADDRESS_ERR_STATUS, ERRORS_ALL & ~SATURATED, 1'b0);
    expect_bit11(1'b1, "after writes of 0 to bit 11");
    ahb_write(ADDRESS_ERR_STATUS, SATURATED, 1'b0);
    expect_irq(1'b0, "after bit 11 is cleared");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h0000_0806, 1'b0);
    send(0, 1, 1, 5, 0);
    wait_idle();
    expect_irq(1'b1, "after bit 11 is set while enabled");

    // A bus reset leaves bit 11 and its enable. An access in the first bus
    // cycle after it is taken.
    hresetn = 1'b0;
    bus_cycles(1);
    check(irq_error == 1'b0, "irq_error during the bus reset");
    bus_cycles(3);
    bus_edge();
    hresetn = 1'b1;
    expect_bit11(1'b1, "after the bus reset");
    ahb_expect(ADDRESS_IRQ_ENABLE, 32'h0000_0806, '1);
    expect_irq(1'b1, "after the bus reset");

    // a core reset clears bit 11, its enable and the counters
    set_core_reset(1'b0);
    core_cycles(6);
    set_core_reset(1'b1);
    wait_ready();
    ahb_expect(ADDRESS_IRQ_ENABLE, 32'h0000_0006, '1);
    expect_bit11(1'b0, "after the core reset");
    expect_irq(1'b0, "after the core reset");
    check_counters();

    // Pairs to the closed group 5 and pairs on words 2 and 3 of group 0,
    // whose length is 2: 65,535 updates in all, and CNT_CLOSED reaches
    // 0xFFFF by a pair.
    open_group(0, 64'h7, 2, 0);
    send(5, 0, 1, 0, 0);
    for (int i = 0; i < 32767; i++)
      send(5, i % 2, 3, 0, 1);
    for (int i = 0; i < 32767; i++)
      send(0, 2 + i % 2, 3, 0, 1);
    wait_fill();
    check_counters();
    expect_count(COUNT_UPDATES, 65535, "reached by single events");
    expect_count(COUNT_CLOSED, 65535, "reached by a pair");
    expect_count(COUNT_LENGTH, 65534, "after pairs");
    expect_bit11(1'b0, "with counters filled to 0xFFFF and below after the core reset");
    send(0, 0, 1, 0, 0);
    expect_saturated(COUNT_UPDATES, "after an admitted update at 0xFFFF");
    ahb_write(ADDRESS_COUNTER + 12'(4 * COUNT_UPDATES), 32'h0, 1'b0);
    send(0, 2, 3, 0, 1);
    expect_saturated(COUNT_LENGTH, "after two drops at the length at 0xFFFE");
    send(5, 0, 1, 0, 0);
    expect_saturated(COUNT_CLOSED, "after a drop of a closed group at 0xFFFF");

    // 4,369 rounds of 15 words give 0xFFFF results and as many updates, and
    // the updates counter is cleared before the next round.
    clear_status();
    open_group(6, 64'h1, 15, 0);
    open_group(7, 64'h1, 15, 0);
    result_rounds(4369);
    check_counters();
    expect_count(COUNT_RESULTS, 65535, "reached by single events");
    expect_bit11(1'b0, "with 0xFFFF results");
    ahb_write(ADDRESS_COUNTER + 12'(4 * COUNT_UPDATES), 32'h0, 1'b0);
    result_rounds(1);
    expect_saturated(COUNT_RESULTS, "after a result at 0xFFFF");
    check_counters();
    $display("  %0d saturating events met a clear of bit 11, %0d a clear of their counter",
             saturation_meets_clear, clear_meets_saturation);
    direct_drive = 1'b0;
    ctl_squash = 1'b0;
    hdr_malformed = 2'b00;
  endtask

  // DROPPED TRAFFIC
  // A complete or closing group drops its traffic, and that traffic holds
  // back neither the drain nor the clears, however often it comes.
  localparam int DRAIN_BOUND = 40;         // cycles from the completing update to the drain
  localparam int CLOSE_BOUND = 60;         // cycles from the close write's end to CLOSED

  // One update every `period` cycles for `span` cycles, each outside the
  // group's mask or length. The words alternate between the banks.
  task automatic send_dropped(int g, int period, int span);
    for (int index = 0; index < span / period; index++) begin
      if (index % 2 == 0)
        send(g, 0, 1, 7, 0);
      else
        send(g, 1, 2, 0, 0);
      core_cycles(period);
    end
  endtask

  task automatic send_copies(int g, int child, int period, int span);
    for (int index = 0; index < span / period; index++) begin
      send(g, 0, 1, child, 0);
      core_cycles(period);
    end
  endtask

  task automatic test_dropped_traffic();
    int periods [4] = '{12, 8, 4, 1};
    int flits_before;
    int waited;

    $display("test dropped_traffic");
    credits_to_give = 255;
    open_group(1, 64'h3, 1, 0);
    foreach (periods[i]) begin
      send(1, 0, 1, 1, 0);
      core_cycles(20);
      flits_before = drained_flits.size();
      send(1, 0, 1, 0, 0);
      fork
        begin
          core_cycles(4);
          send_dropped(1, periods[i], 400);
        end
        begin
          waited = 0;
          while (drained_flits.size() == flits_before && waited < 800) begin
            core_cycles(1);
            waited++;
          end
        end
      join
      $display("  a dropped update every %0d cycles: drain %0d cycles after the completing update", periods[i], waited);
      check(waited <= DRAIN_BOUND, $sformatf("group 1 drained %0d cycles after its completing update, under a dropped update every %0d cycles",
                                             waited, periods[i]));
      wait_idle();
      ahb_expect(group_address(1, 3), 32'h0000_0001, '1);
    end
    check_counters();

    // close under copies of child 1's flit
    open_group(2, 64'h6, 1, 0);
    for (int period = 4; period <= 8; period += 4) begin
      send(2, 0, 1, 1, 0);
      fork
        send_copies(2, 1, period, 1200);
        begin
          core_cycles(60);
          ahb_write(group_address(2, 2), 32'h0000_0001, 1'b0);
          waited = 0;
          while (model_group[2].state != STATE_CLOSED && waited < 1500) begin
            core_cycles(1);
            waited++;
          end
          $display("  a copy every %0d cycles: CLOSED %0d cycles after the close write", period, waited);
          check(waited <= CLOSE_BOUND, $sformatf("group 2 reads CLOSED %0d cycles after its close, under a copy every %0d cycles",
                                                 waited, period));
          ahb_expect(group_address(2, 3), 32'h0000_0000, 32'h3);
        end
      join
      wait_idle();
      open_group(2, 64'h6, 1, 0);
      ahb_expect(group_address(2, 3), 32'h0000_0001, '1);
    end
    complete_group(2, 64'h6, 1);
    wait_idle();
    check(drained_flits[$] == 2 * 256, "group 2 drains after it reopens");
    check_counters();
  endtask

  // FLAGS OF NO ROUND
  // An update whose operands are all dropped as closed belongs to no round.
  // Its uncorrectable, overflowing write is counted, and flags neither the
  // group's next round nor the round that is draining.
  localparam logic [31:0] PERSIST_ONCE = 32'h0000_0018;   // lane 0, predicted residue, persist, count 1

  task automatic test_closed_flags();
    report_plan_t bad;

    $display("test closed_flags");
    bad = '{overflow: 4'b0001, poison: 4'b0000, uncorrectable: 4'b0001};

    // taken while CLOSED, issued after the open
    ahb_write(group_address(3, 0), 32'h0000_0006, 1'b0);
    ahb_write(ADDRESS_INJECT, PERSIST_ONCE, 1'b0);
    updates_held = 1'b1;
    send_plan(3, 0, 1, 40, 0, bad);
    ahb_write(group_address(3, 2), 32'h0000_1001, 1'b0);
    updates_held = 1'b0;
    wait_idle();
    ahb_expect(group_address(3, 3), 32'h0000_0001, '1);
    complete_group(3, 64'h6, 1);
    credits_to_give = 1;
    wait_idle();
    check(drained_flits.size() == 1, "group 3 drained once");

    // issued while CLOSED, written after the open; the held reports stand
    // for the replay that delays the write
    ahb_write(group_address(3, 2), 32'h0000_0001, 1'b0);
    wait_state(3, 0);
    ahb_write(ADDRESS_INJECT, PERSIST_ONCE, 1'b0);
    send_plan(3, 0, 1, 40, 0, bad);
    core_cycles(4);
    aligner_hold = 1'b1;
    ahb_write(group_address(3, 2), 32'h0000_1001, 1'b0);
    aligner_hold = 1'b0;
    wait_idle();
    ahb_expect(group_address(3, 3), 32'h0000_0001, '1);
    complete_group(3, 64'h6, 1);
    credits_to_give = 1;
    wait_idle();

    // a retry issued while the group drains, written after it reopens
    open_group(4, 64'h6, 1, 0);
    complete_group(4, 64'h6, 1);
    wait_traffic();
    ahb_write(ADDRESS_INJECT, PERSIST_ONCE, 1'b0);
    words_held = 1'b1;
    credits_to_give = 1;
    while (model_group[4].state != STATE_DRAINING)
      core_cycles(1);
    send_plan(4, 0, 1, 1, 0, bad);
    core_cycles(3);
    words_held = 1'b0;
    wait_idle();
    ahb_expect(group_address(4, 3), 32'h0000_0001, '1);
    complete_group(4, 64'h6, 1);
    credits_to_give = 1;
    wait_idle();

    // a retry written while the group waits for its last word's credit
    open_group(5, 64'h6, 2, 0);
    complete_group(5, 64'h6, 2);
    wait_traffic();
    credits_to_give = 1;
    while (model_group[5].state != STATE_DRAINING)
      core_cycles(1);
    ahb_write(ADDRESS_INJECT, PERSIST_ONCE, 1'b0);
    send_plan(5, 0, 1, 2, 0, bad);
    wait_traffic();
    ahb_expect(group_address(5, 3), 32'h0000_0202, '1);
    credits_to_give = 1;
    wait_idle();
    ahb_expect(group_address(5, 3), 32'h0000_0001, '1);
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
    word_delay_limit = $urandom_range(0, 3);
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
    if (test == "all" || test == "epoch") begin
      restart();
      test_epoch();
    end
    if (test == "all" || test == "result_overflow") begin
      restart();
      test_result_overflow();
    end
    if (test == "all" || test == "counter_saturated") begin
      restart();
      test_counter_saturated();
    end
    if (test == "all" || test == "dropped_traffic") begin
      restart();
      test_dropped_traffic();
    end
    if (test == "all" || test == "closed_flags") begin
      restart();
      test_closed_flags();
    end
    if (test == "all" || test == "random") begin
      restart();
      test_random(seed);
    end
  endtask

  task automatic restart();
    wait_idle();
    direct_drive = 1'b0;
    updates_held = 1'b0;
    words_held = 1'b0;
    word_delay_limit = 0;
    start_both();
    drained_flits.delete();
    cleared_words.delete();
  endtask

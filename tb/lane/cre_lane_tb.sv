// Unit testbench of the lane, which drives it as the top and the controller do and checks it against a cycle model.
module cre_lane_tb;
  import cre_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // PORTS
  logic                 scan_en = 1'b0;
  logic                 test_mode = 1'b0;
  logic [2:0]           scan_in = '0;
  logic [2:0]           scan_out;
  logic                 upd_valid = 1'b0;
  logic                 upd_drain = 1'b0;
  logic [SEQ_BITS-1:0]  upd_seq = '0;
  logic [SLOT_BITS-1:0] upd_slot = '0;
  logic [1:0]           upd_type = '0;
  logic [1:0]           upd_use = '0;
  logic [LANE_BITS-1:0] upd_a = '0;
  logic [LANE_BITS-1:0] upd_b = '0;
  logic                 ctl_valid = 1'b0;
  logic [SEQ_BITS-1:0]  ctl_seq = '0;
  logic                 ctl_first = 1'b0;
  logic [1:0]           ctl_drop = '0;
  logic                 ctl_inject_predict = 1'b0;
  logic                 ctl_inject_store = 1'b0;
  logic                 ctl_inject_persist = 1'b0;
  logic                 ctl_squash = 1'b0;
  logic                 sts_mismatch;
  logic                 sts_hold;
  logic                 sts_wvalid;
  logic [SEQ_BITS-1:0]  sts_wseq;
  logic                 sts_overflow;
  logic                 sts_poison;
  logic                 sts_uncorrectable;
  logic                 res_valid;
  logic [LANE_BITS-1:0] res_data;
  logic                 res_poison;

  cre_lane dut (.*);

  // OPERATIONS
  typedef struct {
    bit         drain;
    int         slot;
    bit [1:0]   kind;              // element type
    bit [1:0]   use_bits;
    bit [127:0] a;
    bit [127:0] b;
    bit         first;
    bit [1:0]   drop;
    bit         predict;
    bit         store;
    bit         persist;
    bit [127:0] flip_data;         // forced into the bank read of the first pass
    bit [31:0]  flip_code;
    bit         flip_retain;       // retain header parity forced bad on the next replay
    bit [127:0] fault_sum;         // flipped in the sum of the first pass
    bit [5:0]   seq;
    int         presented;         // edge at which the op reached the upd_ ports
    bit         held;              // P0 or the ports held while it was in flight
    bit [127:0] result;            // sum to be written, or the word a drain returns
    bit         overflow;
    bit         mismatched;
    bit         pass_predict;
    bit         pass_fault;
    bit         second;
    bit         bank_fail;
    bit         failed;            // check failed at the bank or on a bad forwarded sum
    bit         bad_word;          // written with the injection's residue fault
    int         source;            // distance of the forwarded partial, 0 for the bank or a first update
    bit         source_store;      // the forwarded partial is bad by its injection alone
    bit         first_over_bad;
    bit         retain_bad;
    bit         read_fail;
    bit [127:0] read_value;
    bit         written;
  } operation_t;

  operation_t ops[$];
  int plan[$];                     // op ids to present, -1 for an idle slot

  // MODEL STATE
  bit [127:0] model_value [512];   // value in issue order
  bit [1:0]   model_kind [512];
  bit         model_known [512];
  bit [1:0]   plan_kind [512];       // as the planned operations will leave it
  bit         plan_known [512];
  bit [127:0] mem_value [512];     // what the bank holds
  bit         mem_corrupt [512];
  bit         mem_kept_bad [512];  // bad because a check failed, not by injection alone
  int         outstanding [512];

  int  dist_id = -1;
  int  p0_id = -1;
  int  stage [1:7];
  bit  stage_replay [1:7];
  bit  verdict = 1'b0;
  int  replay_at [int];
  int  bank_history [7];
  int  ctl_pipe [2];
  int  cycle = 0;
  int  seq_counter = 0;
  int  errors = 0;
  bit  trace = 1'b0;
  bit  hold_seen_last = 1'b0;
  bit  running = 1'b0;
  int  last_forced_edge [2];
  bit  hold_seen = 1'b0;

  // EXPECTED OUTPUTS
  bit         expect_wvalid = 1'b0;
  int         expect_write_id = -1;
  bit         expect_mismatch = 1'b0;
  int         expect_mismatch_id = -1;
  bit         expect_hold = 1'b0;
  bit         expect_res = 1'b0;
  int         expect_res_id = -1;

  // COVERAGE COUNTS
  int count_writes = 0;
  int count_drains = 0;
  int count_forward [1:6];
  int count_bank = 0;
  int count_first = 0;
  int count_squash = 0;
  int count_second = 0;
  int count_overflow = 0;
  int count_bank_fail = 0;
  int count_drain_fail = 0;
  int count_retain_bad = 0;
  int count_hold_cycles = 0;
  int count_restart = 0;
  int count_adder_fault = 0;
  int count_reset_in_replay = 0;

  // Counts of the kept bad words, for the directed scenarios (0) and the
  // random traffic (1).
  int phase = 0;
  string part_name [2] = '{"directed", "random"};
  int count_found_forward [2][1:6];
  int count_injected_forward [2][1:6];
  int count_bank_kept_bad [2];
  int count_dropped_bad [2];
  int count_first_over_bad [2];
  int count_drain_kept_bad [2];

  initial begin
    for (int index = 1; index <= 7; index++) begin
      stage[index] = -1;
      stage_replay[index] = 1'b0;
    end
    for (int index = 0; index < 7; index++) begin
      bank_history[index] = -1;
    end
    ctl_pipe[0] = -1;
    ctl_pipe[1] = -1;
    last_forced_edge[0] = -10;
    last_forced_edge[1] = -10;
    for (int slot = 0; slot < 512; slot++) begin
      outstanding[slot] = 0;
      model_known[slot] = 1'b0;
      plan_known[slot] = 1'b0;
      mem_corrupt[slot] = 1'b0;
      mem_kept_bad[slot] = 1'b0;
    end
    for (int index = 1; index <= 6; index++) begin
      count_forward[index] = 0;
    end
    for (int part = 0; part < 2; part++) begin
      for (int index = 1; index <= 6; index++) begin
        count_found_forward[part][index] = 0;
        count_injected_forward[part][index] = 0;
      end
      count_bank_kept_bad[part] = 0;
      count_dropped_bad[part] = 0;
      count_first_over_bad[part] = 0;
      count_drain_kept_bad[part] = 0;
    end
  end

  // ARITHMETIC OF THE MODEL
  function automatic bit [5:0] residue_of(bit [31:0] value);
    bit [3:0] fifteen;
    bit [1:0] three;
    fifteen = 4'(value % 15);
    three = 2'(value % 3);
    return {fifteen, three};
  endfunction

  function automatic bit [31:0] code_of(bit [127:0] data);
    bit [31:0] code;
    for (int chunk = 0; chunk < 4; chunk++) begin
      bit [5:0] residue;
      residue = residue_of(data[32*chunk +: 32]);
      code[8*chunk +: 8] = {^residue, ^data[32*chunk +: 32], residue};
    end
    return code;
  endfunction

  // Adds the selected operands into the partial, element by element, and
  // tells whether any exact sum left the signed range of its element.
  function automatic void add_model(input bit [127:0] partial, input operation_t op,
                                    output bit [127:0] result, output bit overflow);
    bit take_a;
    bit take_b;
    int width;
    take_a = op.use_bits[0] & ~op.drop[0];
    take_b = op.use_bits[1] & ~op.drop[1];
    width = (op.kind == TYPE_INT64) ? 64 : 32;
    overflow = 1'b0;
    for (int element = 0; element < 128 / width; element++) begin
      logic signed [67:0] exact;
      logic signed [67:0] low;
      logic signed [67:0] high;
      if (width == 64) begin
        exact = 68'(signed'(partial[64*element +: 64]));
        if (take_a) exact = exact + 68'(signed'(op.a[64*element +: 64]));
        if (take_b) exact = exact + 68'(signed'(op.b[64*element +: 64]));
        result[64*element +: 64] = exact[63:0];
        low = -(68'sd1 <<< 63);
        high = (68'sd1 <<< 63) - 68'sd1;
      end
      else begin
        exact = 68'(signed'(partial[32*element +: 32]));
        if (take_a) exact = exact + 68'(signed'(op.a[32*element +: 32]));
        if (take_b) exact = exact + 68'(signed'(op.b[32*element +: 32]));
        result[32*element +: 32] = exact[31:0];
        low = -(68'sd1 <<< 31);
        high = (68'sd1 <<< 31) - 68'sd1;
      end
      if (exact < low || exact > high) overflow = 1'b1;
    end
  endfunction

  function automatic bit [63:0] header_of(operation_t op);
    bit [63:0] header;
    for (int chunk = 0; chunk < 4; chunk++) begin
      header[6*chunk +: 6] = residue_of(op.a[32*chunk +: 32]);
      header[24+6*chunk +: 6] = residue_of(op.b[32*chunk +: 32]);
    end
    header[56:48] = 9'(op.slot);
    header[58:57] = op.kind;
    header[60:59] = op.use_bits;
    header[61] = ^header[23:0];
    header[62] = ^header[47:24];
    header[63] = ^header[60:48];
    return header;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("FAIL: too many errors");
      $fatal(1, "lane testbench failed");
    end
  endtask

  // PRESENTATION, AS THE TOP'S ALIGNER AND DISTRIBUTION REGISTER DO
  // Returns the op id to put on the ports at this edge, or -1 for a bubble.
  function automatic int choose_next();
    int id;
    if (plan.size() == 0) return -1;
    id = plan[0];
    if (id < 0) begin
      void'(plan.pop_front());
      return -1;
    end
    if (bank_history[6] == (ops[id].slot & 1)) return -1;
    if (ops[id].drain && outstanding[ops[id].slot] != 0) return -1;
    void'(plan.pop_front());
    return id;
  endfunction

  task automatic present(int id);
    bit [127:0] partial;
    if (id < 0) begin
      upd_valid <= 1'b0;
      upd_drain <= 1'($urandom);
      upd_seq <= 6'($urandom);
      upd_slot <= 9'($urandom);
      upd_a <= random_word();
      return;
    end
    seq_counter = seq_counter + 1 + (($urandom % 8 == 0) ? 1 : 0);
    ops[id].seq = 6'(seq_counter);
    ops[id].presented = cycle;
    if (ops[id].drain) begin
      if (!model_known[ops[id].slot]) fail("drain of a word never written");
      ops[id].result = model_value[ops[id].slot];
    end
    else begin
      if (!ops[id].first && !model_known[ops[id].slot]) fail("plan: update without first on a new word");
      if (!ops[id].first && model_kind[ops[id].slot] != ops[id].kind) fail("plan: type changed without first");
      partial = ops[id].first ? 128'b0 : (model_value[ops[id].slot] ^ ops[id].flip_data);
      add_model(partial, ops[id], ops[id].result, ops[id].overflow);
      model_value[ops[id].slot] = ops[id].result;
      model_kind[ops[id].slot] = ops[id].kind;
      model_known[ops[id].slot] = 1'b1;
      outstanding[ops[id].slot]++;
    end
    if (trace) $display("edge %0d: op %0d seq %0d on the upd_ ports (t+1)", cycle, id, ops[id].seq);
    upd_valid <= 1'b1;
    upd_drain <= ops[id].drain;
    upd_seq <= ops[id].seq;
    upd_slot <= 9'(ops[id].slot);
    upd_type <= ops[id].kind;
    upd_use <= ops[id].use_bits;
    upd_a <= ops[id].a;
    upd_b <= ops[id].b;
  endtask

  // EDGE BY EDGE
  task automatic check_outputs();
    // CHECKED WRITE REPORT
    if (sts_wvalid !== expect_wvalid) begin
      fail($sformatf("sts_wvalid %b, expected %b", sts_wvalid, expect_wvalid));
    end
    else if (expect_wvalid) begin
      operation_t op;
      op = ops[expect_write_id];
      if (sts_wseq !== op.seq) fail($sformatf("sts_wseq %0d, expected %0d", sts_wseq, op.seq));
      if (sts_overflow !== op.overflow) fail($sformatf("sts_overflow %b, expected %b (op %0d)", sts_overflow, op.overflow, expect_write_id));
      if (sts_poison !== (op.failed | op.second)) fail($sformatf("sts_poison %b, expected %b (op %0d)", sts_poison, op.failed | op.second, expect_write_id));
      if (sts_uncorrectable !== (op.second | op.retain_bad)) fail($sformatf("sts_uncorrectable %b, expected %b", sts_uncorrectable, op.second | op.retain_bad));
      // Without a hold in flight the write report is at t+10, nine edges after the ports.
      if (!op.held && cycle != op.presented + 10) fail($sformatf("write report at %0d edges after the ports", cycle - op.presented - 1));
    end
    else if (sts_overflow || sts_poison || sts_uncorrectable) begin
      fail("write flags without sts_wvalid");
    end

    // MISMATCH
    if (sts_mismatch !== expect_mismatch) begin
      fail($sformatf("sts_mismatch %b, expected %b", sts_mismatch, expect_mismatch));
      if (expect_mismatch) $display("  op %0d: %p", expect_mismatch_id, ops[expect_mismatch_id]);
    end

    // HOLD
    if (sts_hold !== expect_hold) fail($sformatf("sts_hold %b, expected %b", sts_hold, expect_hold));

    // DRAINED WORD
    if (res_valid !== expect_res) begin
      fail($sformatf("res_valid %b, expected %b", res_valid, expect_res));
    end
    else if (expect_res) begin
      operation_t op;
      op = ops[expect_res_id];
      if (res_data !== op.read_value) fail($sformatf("res_data %h, expected %h", res_data, op.read_value));
      if (res_poison !== op.read_fail) fail($sformatf("res_poison %b, expected %b", res_poison, op.read_fail));
      // res_ is registered at t+5, four edges after the ports.
      if (!op.held && cycle != op.presented + 5) fail($sformatf("drained word at %0d edges after the ports", cycle - op.presented - 1));
    end
  endtask

  task automatic enter_p1(int id, bit replay, ref int next_stage [1:7], ref bit next_replay [1:7]);
    operation_t op;
    bit forwarded;
    int distance;
    op = ops[id];
    next_stage[1] = id;
    next_replay[1] = replay;
    if (cycle - last_forced_edge[op.slot & 1] == 1) begin
      fail("plan: read of a bank right after a forced read");
    end
    if (!replay && (op.flip_data != 0 || op.flip_code != 0)) last_forced_edge[op.slot & 1] = cycle;
    if (stage[7] >= 0 && !ops[stage[7]].drain && (ops[stage[7]].slot & 1) == (op.slot & 1)) begin
      fail("model: read and write of one bank at one edge");
    end
    if (op.drain) begin
      ops[id].read_value = mem_value[op.slot] ^ (replay ? 128'b0 : op.flip_data);
      ops[id].read_fail = mem_corrupt[op.slot] | (!replay && (op.flip_data != 0 || op.flip_code != 0));
      if (ops[id].read_value != op.result && op.flip_data == 0) fail("model: drain reads a stale word");
    end
    else begin
      forwarded = 1'b0;
      distance = 0;
      for (int index = 6; index >= 1; index--) begin
        if (stage[index] >= 0 && !ops[stage[index]].drain && ops[stage[index]].slot == op.slot) begin
          forwarded = 1'b1;
          distance = index;
        end
      end
      if (!op.first && forwarded) count_forward[distance]++;
      if (!op.first && !forwarded) count_bank++;
      if (op.first) count_first++;
      ops[id].bank_fail = !op.first && !forwarded
                        && (mem_corrupt[op.slot] || (!replay && (op.flip_data != 0 || op.flip_code != 0)));

      // BAD WORD
      // A partial forwarded from an update that will write a bad word is bad
      // as well, and the failure stays with the word until a first update.
      ops[id].source = (!op.first && forwarded) ? distance : 0;
      ops[id].source_store = 1'b0;
      if (op.first) begin
        ops[id].failed = 1'b0;
        ops[id].first_over_bad = forwarded ? ops[stage[distance]].bad_word : mem_corrupt[op.slot];
      end
      else if (forwarded) begin
        ops[id].failed = ops[stage[distance]].bad_word;
        ops[id].source_store = ops[stage[distance]].store && !ops[stage[distance]].failed;
        ops[id].first_over_bad = 1'b0;
      end
      else begin
        ops[id].failed = ops[id].bank_fail;
        ops[id].first_over_bad = 1'b0;
      end
      ops[id].bad_word = ops[id].failed | op.store;
      if ((op.flip_data != 0 || op.flip_code != 0) && !replay && (op.first || forwarded)) begin
        fail("plan: forced read of a partial that is not used");
      end
      ops[id].pass_predict = op.predict && (op.persist || !op.mismatched);
      ops[id].pass_fault = !replay && op.fault_sum != 0;
      ops[id].retain_bad = replay && op.flip_retain;
      if (replay && op.flip_retain) ops[id].flip_retain = 1'b0;
    end
  endtask

  task automatic step();
    bit squash;
    bit hold_before;
    int next_stage [1:7];
    bit next_replay [1:7];
    int next_id;
    bit pending;

    check_outputs();
    if (trace) begin
      if (sts_mismatch) $display("edge %0d: sts_mismatch", cycle - 1);
      if (sts_hold != hold_seen_last) $display("edge %0d: sts_hold %b", cycle - 1, sts_hold);
      if (sts_wvalid) $display("edge %0d: sts_wvalid seq %0d", cycle - 1, sts_wseq);
      if (res_valid) $display("edge %0d: res_valid", cycle - 1);
      hold_seen_last = sts_hold;
    end

    hold_before = sts_hold;
    if (hold_before) count_hold_cycles++;
    squash = verdict && stage[7] >= 0 && !ops[stage[7]].drain;

    // MARK HELD OPERATIONS
    // The ports' latencies hold only for operations that met no hold.
    if (hold_before || squash) begin
      hold_seen = 1'b1;
      for (int index = 1; index <= 7; index++) begin
        if (stage[index] >= 0) ops[stage[index]].held = 1'b1;
      end
      if (p0_id >= 0) ops[p0_id].held = 1'b1;
      if (dist_id >= 0) ops[dist_id].held = 1'b1;
    end

    // P8 WRITE
    expect_wvalid = 1'b0;
    if (stage[7] >= 0 && !ops[stage[7]].drain && !squash) begin
      operation_t op;
      bit [31:0] code;
      op = ops[stage[7]];
      code = code_of(op.result) ^ (op.bad_word ? 32'h0505_0505 : 32'h0);
      if (dut.write_enable !== 1'b1) fail("no write at P8");
      if (dut.bank_write !== (2'b01 << (op.slot & 1))) fail("write to the wrong bank");
      if (dut.write_address !== 8'(op.slot >> 1)) fail("write to the wrong address");
      if (dut.write_data !== op.result) fail($sformatf("written data %h, expected %h (op %0d)", dut.write_data, op.result, stage[7]));
      if (dut.write_code !== code) fail($sformatf("written residues %h, expected %h", dut.write_code, code));
      expect_wvalid = 1'b1;
      expect_write_id = stage[7];
      if (op.failed && op.source == 0 && mem_kept_bad[op.slot]) count_bank_kept_bad[phase]++;
      mem_value[op.slot] = op.result;
      mem_corrupt[op.slot] = op.bad_word;
      mem_kept_bad[op.slot] = op.failed;
      outstanding[op.slot]--;
      ops[stage[7]].written = 1'b1;
      count_writes++;
      if (op.overflow) count_overflow++;
      if (op.second) count_second++;
      if (op.bank_fail) count_bank_fail++;
      if (op.retain_bad) count_retain_bad++;
      if (op.failed && op.source != 0 && !op.source_store) count_found_forward[phase][op.source]++;
      if (op.failed && op.source != 0 && op.source_store) count_injected_forward[phase][op.source]++;
      if (op.failed && op.drop == 2'b11) count_dropped_bad[phase]++;
      if (op.first_over_bad) count_first_over_bad[phase]++;
    end
    else if (dut.write_enable !== 1'b0) begin
      fail("unexpected write at P8");
    end

    // P5 COMPARE
    expect_mismatch = 1'b0;
    if (stage[4] >= 0 && !ops[stage[4]].drain && !squash && (ops[stage[4]].pass_predict || ops[stage[4]].pass_fault)) begin
      if (!ops[stage[4]].mismatched) begin
        expect_mismatch = 1'b1;
        expect_mismatch_id = stage[4];
        ops[stage[4]].mismatched = 1'b1;
        if (ops[stage[4]].pass_fault) count_adder_fault++;
        if (stage_replay[4]) count_restart++;
      end
      else begin
        ops[stage[4]].second = 1'b1;
      end
    end

    // P3 DRAIN OUTPUT
    expect_res = 1'b0;
    if (stage[2] >= 0 && ops[stage[2]].drain) begin
      expect_res = 1'b1;
      expect_res_id = stage[2];
      count_drains++;
      if (ops[stage[2]].read_fail) count_drain_fail++;
      if (mem_kept_bad[ops[stage[2]].slot]) count_drain_kept_bad[phase]++;
    end

    // SHIFT AND SQUASH
    for (int index = 7; index >= 2; index--) begin
      next_stage[index] = stage[index-1];
      next_replay[index] = stage_replay[index-1];
      if (squash && stage[index-1] >= 0 && !ops[stage[index-1]].drain) begin
        next_stage[index] = -1;
        next_replay[index] = 1'b0;
      end
    end
    next_stage[1] = -1;
    next_replay[1] = 1'b0;

    // REPLAY SCHEDULE
    // The squashed updates come back in order and keep their spacing. The
    // one in P7 enters P1 at the next edge.
    if (squash) begin
      count_squash++;
      for (int offset = 0; offset < 7; offset++) begin
        int id;
        id = stage[7-offset];
        if (id >= 0 && !ops[id].drain) replay_at[cycle+1+offset] = id;
      end
    end

    // P1 ENTRY
    if (replay_at.exists(cycle)) begin
      if (!hold_before) fail("replay without hold");
      enter_p1(replay_at[cycle], 1'b1, next_stage, next_replay);
      replay_at.delete(cycle);
    end
    else if (!hold_before && p0_id >= 0) begin
      enter_p1(p0_id, 1'b0, next_stage, next_replay);
    end

    // FORCED READS
    // A forced value stays in the read register until the memory model
    // writes it again, so every forced read is followed by an idle cycle of
    // its bank.
    if (next_stage[1] >= 0 && !next_replay[1]) begin
      operation_t op;
      op = ops[next_stage[1]];
      if (op.flip_data != 0 || op.flip_code != 0) begin
        force_bank_request[op.slot & 1] = 1'b1;
        force_bank_data[op.slot & 1] = mem_value[op.slot] ^ op.flip_data;
        force_bank_code[op.slot & 1] = code_of(mem_value[op.slot]) ^ (mem_corrupt[op.slot] ? 32'h0505_0505 : 32'h0)
                                     ^ op.flip_code;
      end
    end
    if (next_stage[3] >= 0 && !ops[next_stage[3]].drain && ops[next_stage[3]].pass_fault) begin
      upset_sum_request = 1'b1;
      upset_sum_mask = ops[next_stage[3]].fault_sum;
    end
    if (replay_at.exists(cycle + 1) && ops[replay_at[cycle+1]].flip_retain) begin
      operation_t op;
      op = ops[replay_at[cycle+1]];
      force_retain_request = 1'b1;
      force_retain_value = header_of(op) ^ 64'h8000_0000_0000_0000;
    end

    // P0
    if (!hold_before) p0_id = dist_id;

    // EXPECTED HOLD
    pending = 1'b0;
    foreach (replay_at[when]) begin
      if (when > cycle) pending = 1'b1;
    end
    for (int index = 1; index <= 7; index++) begin
      if (next_replay[index]) pending = 1'b1;
    end
    expect_hold = (ctl_squash && stage[6] >= 0 && !ops[stage[6]].drain) || pending;

    // VERDICT AND SQUASH INPUT
    verdict = ctl_squash;
    ctl_squash <= sts_mismatch;

    // FLAGS, TWO EDGES AFTER THE PORTS
    if (ctl_pipe[1] >= 0) begin
      operation_t op;
      op = ops[ctl_pipe[1]];
      ctl_valid <= 1'b1;
      ctl_seq <= op.seq;
      ctl_first <= op.drain ? 1'($urandom) : op.first;
      ctl_drop <= op.drain ? 2'($urandom) : op.drop;
      ctl_inject_predict <= op.drain ? 1'($urandom) : op.predict;
      ctl_inject_store <= op.drain ? 1'b0 : op.store;
      ctl_inject_persist <= op.persist;
    end
    else begin
      ctl_valid <= 1'b0;
      ctl_seq <= 6'($urandom);
      ctl_first <= 1'($urandom);
      ctl_drop <= 2'($urandom);
      ctl_inject_predict <= 1'($urandom);
      ctl_inject_store <= 1'($urandom);
      ctl_inject_persist <= 1'($urandom);
    end
    ctl_pipe[1] = ctl_pipe[0];
    ctl_pipe[0] = -1;

    // NEXT OPERATION ON THE PORTS
    if (!hold_before) begin
      next_id = running ? choose_next() : -1;
      present(next_id);
      dist_id = next_id;
      ctl_pipe[0] = next_id;
      for (int index = 6; index >= 1; index--) begin
        bank_history[index] = bank_history[index-1];
      end
      bank_history[0] = (next_id >= 0) ? (ops[next_id].slot & 1) : -1;
    end

    for (int index = 1; index <= 7; index++) begin
      stage[index] = next_stage[index];
      stage_replay[index] = next_replay[index];
    end
  endtask

  // FORCES
  // A force requested at an edge holds from the next falling edge for one
  // cycle, over the rising edge that captures the value. The forced values
  // change only at falling edges, since a force follows its expression.
  bit         force_bank_request [2];
  bit         force_bank_active [2];
  bit [127:0] force_bank_data [2];
  bit [31:0]  force_bank_code [2];
  bit [127:0] forced_bank_data [2];
  bit [31:0]  forced_bank_code [2];
  bit         upset_sum_request = 1'b0;
  bit [127:0] upset_sum_mask;
  bit         force_retain_request = 1'b0;
  bit         force_retain_active = 1'b0;
  bit [63:0]  force_retain_value;
  bit [63:0]  forced_retain_value;

  initial begin
    force_bank_request[0] = 1'b0;
    force_bank_request[1] = 1'b0;
    force_bank_active[0] = 1'b0;
    force_bank_active[1] = 1'b0;
  end

  always @(negedge clk) begin
    if (force_bank_request[0]) begin
      forced_bank_data[0] = force_bank_data[0];
      forced_bank_code[0] = force_bank_code[0];
      force dut.g_bank[0].u_bank.read_data = forced_bank_data[0];
      force dut.g_bank[0].u_bank.read_code = forced_bank_code[0];
      force_bank_active[0] = 1'b1;
    end
    else if (force_bank_active[0]) begin
      release dut.g_bank[0].u_bank.read_data;
      release dut.g_bank[0].u_bank.read_code;
      force_bank_active[0] = 1'b0;
    end
    if (force_bank_request[1]) begin
      forced_bank_data[1] = force_bank_data[1];
      forced_bank_code[1] = force_bank_code[1];
      force dut.g_bank[1].u_bank.read_data = forced_bank_data[1];
      force dut.g_bank[1].u_bank.read_code = forced_bank_code[1];
      force_bank_active[1] = 1'b1;
    end
    else if (force_bank_active[1]) begin
      release dut.g_bank[1].u_bank.read_data;
      release dut.g_bank[1].u_bank.read_code;
      force_bank_active[1] = 1'b0;
    end
    // An adder fault is modelled as an upset of the P3 register, so that the
    // next update forwards the faulty sum as a faulty adder would give it.
    if (upset_sum_request) begin
      dut.p3_sum = dut.p3_sum ^ upset_sum_mask;
    end
    if (force_retain_request) begin
      forced_retain_value = force_retain_value;
      force dut.u_retain.header_read_data = forced_retain_value;
      force_retain_active = 1'b1;
    end
    else if (force_retain_active) begin
      release dut.u_retain.header_read_data;
      force_retain_active = 1'b0;
    end
    force_bank_request[0] = 1'b0;
    force_bank_request[1] = 1'b0;
    upset_sum_request = 1'b0;
    force_retain_request = 1'b0;
  end

  // RESET
  // A reset drops every operation in flight, and the words it may have
  // written are forgotten. The inputs carry noise while it lasts.
  task automatic reset_model();
    if (reset_edges > 0) begin
      if (sts_mismatch || sts_hold || sts_wvalid || sts_overflow || sts_poison || sts_uncorrectable || res_valid) begin
        fail("an output is active in reset");
      end
    end
    reset_edges++;
    plan.delete();
    replay_at.delete();
    dist_id = -1;
    p0_id = -1;
    for (int index = 1; index <= 7; index++) begin
      stage[index] = -1;
      stage_replay[index] = 1'b0;
    end
    for (int index = 0; index < 7; index++) begin
      bank_history[index] = -1;
    end
    ctl_pipe[0] = -1;
    ctl_pipe[1] = -1;
    verdict = 1'b0;
    expect_wvalid = 1'b0;
    expect_mismatch = 1'b0;
    expect_hold = 1'b0;
    expect_res = 1'b0;
    for (int slot = 0; slot < 512; slot++) begin
      outstanding[slot] = 0;
      model_known[slot] = 1'b0;
      plan_known[slot] = 1'b0;
      mem_corrupt[slot] = 1'b0;
      mem_kept_bad[slot] = 1'b0;
    end
    upd_valid <= 1'($urandom);
    upd_drain <= 1'($urandom);
    upd_seq <= 6'($urandom);
    upd_slot <= 9'($urandom);
    upd_a <= random_word();
    ctl_valid <= 1'($urandom);
    ctl_seq <= 6'($urandom);
    ctl_squash <= 1'($urandom);
  endtask

  int reset_edges = 0;

  // The top's and the controller's registers leave reset with the lane, so
  // their valid outputs are low at the first edge after it.
  task automatic release_reset();
    @(negedge clk);
    upd_valid = 1'b0;
    ctl_valid = 1'b0;
    ctl_squash = 1'b0;
    rst_n = 1'b1;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges = 0;
      step();
      cycle++;
    end
    else begin
      reset_model();
    end
  end

  // SCENARIOS
  function automatic int new_update(int slot, bit [1:0] kind, bit [1:0] use_bits, bit first,
                                    bit [127:0] a = '0, bit [127:0] b = '0);
    operation_t op;
    op = '{default: '0};
    op.slot = slot;
    op.kind = kind;
    op.use_bits = use_bits;
    op.first = first;
    op.drop = 2'b00;
    op.a = a;
    op.b = b;
    ops.push_back(op);
    return ops.size() - 1;
  endfunction

  function automatic int new_drain(int slot);
    operation_t op;
    op = '{default: '0};
    op.drain = 1'b1;
    op.slot = slot;
    op.use_bits = 2'b00;
    ops.push_back(op);
    return ops.size() - 1;
  endfunction

  function automatic bit [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Values near the edges of the signed ranges, so that carries and
  // overflow are common.
  function automatic bit [127:0] edgy_word(bit [1:0] kind);
    bit [127:0] word;
    word = random_word();
    if (kind == TYPE_INT64) begin
      for (int element = 0; element < 2; element++) begin
        case ($urandom % 6)
          0: word[64*element +: 64] = 64'h7FFF_FFFF_FFFF_FFFF - 64'($urandom % 4);
          1: word[64*element +: 64] = 64'h8000_0000_0000_0000 + 64'($urandom % 4);
          2: word[64*element +: 64] = 64'hFFFF_FFFF_FFFF_FFFF - 64'($urandom % 3);
          3: word[64*element +: 64] = {32'($urandom % 2), 32'hFFFF_FFFF};
          default: ;
        endcase
      end
    end
    else begin
      for (int element = 0; element < 4; element++) begin
        case ($urandom % 6)
          0: word[32*element +: 32] = 32'h7FFF_FFFF - ($urandom % 4);
          1: word[32*element +: 32] = 32'h8000_0000 + ($urandom % 4);
          2: word[32*element +: 32] = 32'hFFFF_FFFF - ($urandom % 3);
          3: word[32*element +: 32] = $urandom % 4;
          default: ;
        endcase
      end
    end
    return word;
  endfunction

  // A transient fault of the add: one bit, or for 32-bit elements two bits of
  // equal weight in the two chunks of a 64-bit half, one up and one down, so
  // that only a check of each chunk finds it.
  function automatic bit [127:0] adder_fault(bit [1:0] kind);
    int position;
    int half;
    position = $urandom % 32;
    half = $urandom % 2;
    if (kind == TYPE_INT64 || $urandom % 2 == 0) return 128'h1 << ($urandom % 128);
    return (128'h1 << (64 * half + position)) | (128'h1 << (64 * half + 32 + position));
  endfunction

  task automatic add_plan(int id);
    plan.push_back(id);
  endtask

  task automatic idle(int count);
    for (int index = 0; index < count; index++) plan.push_back(-1);
  endtask

  // Waits until everything planned has been presented and written.
  task automatic settle();
    bit busy;
    do begin
      @(posedge clk);
      busy = plan.size() != 0 || dist_id >= 0 || p0_id >= 0 || replay_at.size() != 0;
      for (int index = 1; index <= 7; index++) begin
        if (stage[index] >= 0) busy = 1'b1;
      end
    end while (busy);
    repeat (4) @(posedge clk);
  endtask

  // Drains every known word and checks it against the model.
  task automatic drain_all();
    for (int slot = 0; slot < 512; slot++) begin
      if (model_known[slot]) add_plan(new_drain(slot));
    end
    settle();
  endtask

  // BASICS
  task automatic scenario_basic();
    int id;
    bit [1:0] kinds [3] = '{TYPE_INT32, TYPE_INT64, TYPE_Q16};
    $display("scenario: single updates, pairs, first and drop");
    for (int index = 0; index < 3; index++) begin
      int slot;
      slot = 10 + 2 * index;
      add_plan(new_update(slot, kinds[index], 2'b01, 1'b1, random_word(), random_word()));
      idle(8);
      add_plan(new_update(slot, kinds[index], 2'b10, 1'b0, random_word(), random_word()));
      idle(8);
      add_plan(new_update(slot, kinds[index], 2'b11, 1'b0, random_word(), random_word()));
      idle(8);
      for (int drop = 0; drop < 4; drop++) begin
        for (int first = 0; first < 2; first++) begin
          id = new_update(slot, kinds[index], 2'b11, 1'(first), random_word(), random_word());
          ops[id].drop = 2'(drop);
          add_plan(id);
          idle(8);
        end
      end
      add_plan(new_drain(slot));
      idle(4);
    end
    settle();
  endtask

  // FORWARDING AT EVERY DISTANCE
  task automatic scenario_forwarding();
    $display("scenario: back-to-back updates of one word");
    for (int distance = 1; distance <= 9; distance++) begin
      int slot;
      slot = 40 + distance;
      add_plan(new_update(slot, TYPE_INT32, 2'b11, 1'b1, random_word(), random_word()));
      idle(distance - 1);
      add_plan(new_update(slot, TYPE_INT32, 2'b11, 1'b0, random_word(), random_word()));
      idle(distance - 1);
      add_plan(new_update(slot, TYPE_INT32, 2'b01, 1'b0, random_word(), random_word()));
      idle(10);
    end
    for (int count = 0; count < 12; count++) begin
      add_plan(new_update(60, TYPE_INT64, 2'b11, count == 0, edgy_word(TYPE_INT64), edgy_word(TYPE_INT64)));
    end
    for (int count = 0; count < 12; count++) begin
      add_plan(new_update(62 + (count % 2) * 2, TYPE_INT32, 2'b11, count < 2, edgy_word(TYPE_INT32), edgy_word(TYPE_INT32)));
    end
    settle();
    drain_all();
  endtask

  // CARRIES AND OVERFLOW
  task automatic scenario_overflow();
    int id;
    $display("scenario: INT64 carries and overflow");
    // INT64 carry across the chunk boundary and wrap at bit 64
    add_plan(new_update(70, TYPE_INT64, 2'b11, 1'b1,
                        {64'hFFFF_FFFF_FFFF_FFFF, 64'h0000_0000_FFFF_FFFF}, {64'h1, 64'h1}));
    idle(8);
    add_plan(new_update(70, TYPE_INT64, 2'b01, 1'b0, {64'h0000_0001_0000_0000, 64'hFFFF_FFFF_0000_0000}, '0));
    idle(8);
    // INT32 partial -10, A = 2^31-1 and B = 1, whose exact sum fits
    add_plan(new_update(72, TYPE_INT32, 2'b01, 1'b1, {4{32'hFFFF_FFF6}}, '0));
    idle(8);
    add_plan(new_update(72, TYPE_INT32, 2'b11, 1'b0, {4{32'h7FFF_FFFF}}, {4{32'h0000_0001}}));
    idle(8);
    // A = B = INT32 minimum: overflows, and the residues must still match
    add_plan(new_update(74, TYPE_INT32, 2'b11, 1'b1, {4{32'h8000_0000}}, {4{32'h8000_0000}}));
    idle(8);
    // 2^31-1 and 1 overflow as a pair, but not one by one with -1 between
    add_plan(new_update(76, TYPE_INT32, 2'b11, 1'b1, {4{32'h7FFF_FFFF}}, {4{32'h0000_0001}}));
    add_plan(new_update(78, TYPE_INT32, 2'b01, 1'b1, {4{32'h7FFF_FFFF}}, '0));
    add_plan(new_update(78, TYPE_INT32, 2'b01, 1'b0, {4{32'hFFFF_FFFF}}, '0));
    add_plan(new_update(78, TYPE_INT32, 2'b01, 1'b0, {4{32'h0000_0001}}, '0));
    // INT64 extremes, forwarded
    add_plan(new_update(80, TYPE_INT64, 2'b11, 1'b1, {2{64'h8000_0000_0000_0000}}, {2{64'h8000_0000_0000_0000}}));
    add_plan(new_update(80, TYPE_INT64, 2'b11, 1'b0, {2{64'h7FFF_FFFF_FFFF_FFFF}}, {2{64'h7FFF_FFFF_FFFF_FFFF}}));
    add_plan(new_update(80, TYPE_INT64, 2'b11, 1'b0, {2{64'h7FFF_FFFF_FFFF_FFFF}}, {2{64'h0000_0000_0000_0001}}));
    // Q16.16 adds as INT32
    add_plan(new_update(82, TYPE_Q16, 2'b11, 1'b1, {4{32'h7FFF_0000}}, {4{32'h0001_0000}}));
    for (int count = 0; count < 60; count++) begin
      bit [1:0] kind;
      kind = (count % 3 == 0) ? TYPE_INT64 : (count % 3 == 1) ? TYPE_INT32 : TYPE_Q16;
      id = new_update(84 + 2 * (count % 3), kind, 2'($urandom % 3 + 1), count < 3, edgy_word(kind), edgy_word(kind));
      add_plan(id);
    end
    settle();
    drain_all();
  endtask

  // PREDICTION FAULTS, REPLAY AND POISON
  task automatic scenario_replay();
    int id;
    $display("scenario: injected mismatches, replay, second mismatch");
    // one transient fault on an update in a busy stream
    for (int count = 0; count < 10; count++) begin
      id = new_update(100 + 2 * (count % 3), TYPE_INT32, 2'b11, count < 3, random_word(), random_word());
      if (count == 4) ops[id].predict = 1'b1;
      add_plan(id);
    end
    settle();
    // a persistent fault, written poisoned and uncorrectable
    for (int count = 0; count < 10; count++) begin
      id = new_update(100 + 2 * (count % 3), TYPE_INT32, 2'b11, 1'b0, random_word(), random_word());
      if (count == 5) begin
        ops[id].predict = 1'b1;
        ops[id].persist = 1'b1;
      end
      add_plan(id);
    end
    settle();
    // faults back to back, on a first update, and on a dropped operand
    for (int count = 0; count < 12; count++) begin
      id = new_update(110 + 2 * (count % 2), TYPE_INT64, 2'b11, count < 2, random_word(), random_word());
      if (count == 0 || count == 3 || count == 4) ops[id].predict = 1'b1;
      if (count == 4) ops[id].drop = 2'b10;
      add_plan(id);
    end
    settle();
    // a fault on an update squashed before its compare, which mismatches on
    // the replay for the first time, so the replay restarts from it
    for (int count = 0; count < 10; count++) begin
      id = new_update(120 + 2 * (count % 3), TYPE_INT32, 2'b11, count < 3, random_word(), random_word());
      if (count == 3 || count == 6) ops[id].predict = 1'b1;
      add_plan(id);
    end
    settle();
    // a fault with a drain in flight behind it
    add_plan(new_update(130, TYPE_INT32, 2'b11, 1'b1, random_word(), random_word()));
    idle(10);
    id = new_update(132, TYPE_INT32, 2'b11, 1'b1, random_word(), random_word());
    ops[id].predict = 1'b1;
    add_plan(id);
    add_plan(new_drain(130));
    add_plan(new_update(132, TYPE_INT32, 2'b01, 1'b0, random_word(), random_word()));
    settle();
    // a transient fault whose replay reads a retain header with bad parity
    id = new_update(134, TYPE_INT32, 2'b11, 1'b1, random_word(), random_word());
    ops[id].predict = 1'b1;
    ops[id].flip_retain = 1'b1;
    add_plan(id);
    settle();
    drain_all();
  endtask

  // STORED-WORD FAULTS
  task automatic scenario_stored();
    int id;
    $display("scenario: stored-word faults at update and at drain");
    for (int slot = 148; slot <= 152; slot += 2) begin
      add_plan(new_update(slot, TYPE_INT32, 2'b11, 1'b1, random_word(), random_word()));
    end
    idle(12);
    // residues written corrupt, found by a later update that reads the word
    id = new_update(140, TYPE_INT32, 2'b11, 1'b1, random_word(), random_word());
    ops[id].store = 1'b1;
    add_plan(id);
    idle(12);
    add_plan(new_update(140, TYPE_INT32, 2'b01, 1'b0, random_word(), random_word()));
    idle(12);
    // residues written corrupt, found by the drain
    id = new_update(142, TYPE_INT64, 2'b11, 1'b1, random_word(), random_word());
    ops[id].store = 1'b1;
    add_plan(id);
    idle(12);
    add_plan(new_drain(142));
    idle(4);
    // a first update does not check a corrupt word, and one that takes an
    // injected sum forwarded fails with it
    id = new_update(144, TYPE_INT32, 2'b11, 1'b1, random_word(), random_word());
    ops[id].store = 1'b1;
    add_plan(id);
    idle(12);
    add_plan(new_update(144, TYPE_INT32, 2'b11, 1'b1, random_word(), random_word()));
    id = new_update(146, TYPE_INT32, 2'b11, 1'b1, random_word(), random_word());
    ops[id].store = 1'b1;
    add_plan(id);
    add_plan(new_update(146, TYPE_INT32, 2'b11, 1'b0, random_word(), random_word()));
    idle(12);
    // a data bit flips in the bank, found at the update, and the sum takes
    // the flipped word
    id = new_update(148, TYPE_INT32, 2'b10, 1'b0, random_word(), random_word());
    ops[id].flip_data = 128'h1 << 77;
    add_plan(id);
    idle(12);
    // a data bit and a residue bit flip under a drain
    id = new_drain(150);
    ops[id].flip_data = 128'h1 << 3;
    add_plan(id);
    idle(4);
    id = new_drain(152);
    ops[id].flip_code = 32'h0000_4000;
    add_plan(id);
    idle(4);
    id = new_update(152, TYPE_INT32, 2'b01, 1'b0, random_word(), random_word());
    ops[id].flip_code = 32'h8000_0000;
    add_plan(id);
    settle();
    drain_all();
  endtask

  // BAD WORDS KEPT BAD
  // Each operation planned here also names the verdict it was written for,
  // a failed check for an update or a poisoned word for a drain. The
  // model's verdicts are compared with them at the end, so a model that
  // loses a bad word cannot pass the scenario with the lane.
  int intended_id [$];
  bit intended_bad [$];
  string verdict_name [2] = '{"good", "bad"};

  task automatic add_intended(int id, bit bad);
    intended_id.push_back(id);
    intended_bad.push_back(bad);
    add_plan(id);
  endtask

  function automatic int closed_update(int slot, bit [1:0] kind, bit [1:0] use_bits);
    int id;
    id = new_update(slot, kind, use_bits, 1'b0, random_word(), random_word());
    ops[id].drop = 2'b11;
    return id;
  endfunction

  function automatic int injected_update(int slot, bit [1:0] kind, bit [1:0] use_bits, bit first);
    int id;
    id = new_update(slot, kind, use_bits, first, random_word(), random_word());
    ops[id].store = 1'b1;
    return id;
  endfunction

  task automatic scenario_kept_bad();
    int id;
    int slot;
    int gap;
    bit [1:0] kind;
    $display("scenario: bad words written back bad, forwarded and cleared");

    // Updates dropped as closed find a bad word, once found by a flipped
    // residue bit of a good word and once injected, and keep it bad for the
    // next ones, from the bank and forwarded, and for its drain.
    for (int round = 0; round < 2; round++) begin
      slot = 400 + round;
      id = new_update(slot, TYPE_INT32, 2'b11, 1'b1, random_word(), random_word());
      ops[id].store = (round == 1);
      add_intended(id, 1'b0);
      idle(12);
      id = closed_update(slot, TYPE_INT32, 2'b11);
      if (round == 0) ops[id].flip_code = 32'h0010_0000;
      add_intended(id, 1'b1);
      idle(12);
      for (int count = 0; count < 2; count++) begin
        add_intended(closed_update(slot, TYPE_INT32, 2'b01), 1'b1);
        idle(12);
      end
      for (int count = 0; count < 4; count++) begin
        add_intended(closed_update(slot, TYPE_INT32, 2'b11), 1'b1);
      end
      idle(12);
      add_intended(new_drain(slot), 1'b1);
      idle(4);
    end
    settle();

    // Forwarding chains at every distance: from an update that found the
    // word bad, and from an injected first and a later injected update. The
    // last update of each chain takes a sum that is bad only by forwarding.
    for (int distance = 1; distance <= 6; distance++) begin
      kind = (distance % 2 == 0) ? TYPE_INT64 : TYPE_INT32;

      slot = 410 + 4 * distance;
      add_intended(injected_update(slot, kind, 2'b11, 1'b1), 1'b0);
      idle(12);
      add_intended(new_update(slot, kind, 2'b10, 1'b0, random_word(), random_word()), 1'b1);
      idle(distance - 1);
      add_intended(closed_update(slot, kind, 2'b11), 1'b1);
      idle(distance - 1);
      add_intended(new_update(slot, kind, 2'b01, 1'b0, random_word(), random_word()), 1'b1);
      idle(12);
      add_intended(new_drain(slot), 1'b1);
      idle(4);

      slot = 411 + 4 * distance;
      add_intended(injected_update(slot, kind, 2'b11, 1'b1), 1'b0);
      idle(distance - 1);
      add_intended(new_update(slot, kind, 2'b11, 1'b0, random_word(), random_word()), 1'b1);
      idle(12);
      add_intended(new_drain(slot), 1'b1);
      idle(4);

      slot = 412 + 4 * distance;
      add_intended(new_update(slot, kind, 2'b11, 1'b1, random_word(), random_word()), 1'b0);
      idle(12);
      add_intended(injected_update(slot, kind, 2'b01, 1'b0), 1'b0);
      idle(distance - 1);
      add_intended(closed_update(slot, kind, 2'b11), 1'b1);
      idle(distance - 1);
      add_intended(new_update(slot, kind, 2'b10, 1'b0, random_word(), random_word()), 1'b1);
      idle(12);
      add_intended(new_drain(slot), 1'b1);
      idle(4);
    end
    settle();

    // A first update over a bad word, forwarded at every distance and from
    // the bank, writes it afresh, so the next updates and the drain pass.
    for (int round = 0; round < 7; round++) begin
      slot = 440 + 2 * round;
      gap = (round < 6) ? round + 1 : 13;
      add_intended(injected_update(slot, TYPE_Q16, 2'b11, 1'b1), 1'b0);
      idle(12);
      add_intended(closed_update(slot, TYPE_Q16, 2'b11), 1'b1);
      idle(gap - 1);
      add_intended(new_update(slot, TYPE_Q16, 2'b11, 1'b1, random_word(), random_word()), 1'b0);
      idle(gap - 1);
      add_intended(new_update(slot, TYPE_Q16, 2'b01, 1'b0, random_word(), random_word()), 1'b0);
      idle(12);
      add_intended(closed_update(slot, TYPE_Q16, 2'b11), 1'b0);
      idle(12);
      add_intended(new_drain(slot), 1'b0);
      idle(4);
    end
    settle();

    // A second mismatch poisons its write but leaves the word good, for the
    // update that takes its sum forwarded, the next one from the bank and
    // the drain.
    slot = 460;
    add_intended(new_update(slot, TYPE_INT32, 2'b11, 1'b1, random_word(), random_word()), 1'b0);
    idle(12);
    id = new_update(slot, TYPE_INT32, 2'b11, 1'b0, random_word(), random_word());
    ops[id].predict = 1'b1;
    ops[id].persist = 1'b1;
    add_intended(id, 1'b0);
    add_intended(closed_update(slot, TYPE_INT32, 2'b11), 1'b0);
    idle(12);
    add_intended(new_update(slot, TYPE_INT32, 2'b01, 1'b0, random_word(), random_word()), 1'b0);
    idle(12);
    add_intended(new_drain(slot), 1'b0);
    settle();
    if (!ops[id].second) fail("plan: no second mismatch on the persistent fault");

    // INTENDED VERDICTS
    foreach (intended_id[index]) begin
      operation_t op;
      op = ops[intended_id[index]];
      if (!op.drain && !op.written) fail($sformatf("model: op %0d never written", intended_id[index]));
      if ((op.drain ? op.read_fail : op.failed) != intended_bad[index]) begin
        fail($sformatf("model: op %0d of slot %0d is %s, written for %s", intended_id[index], op.slot,
                       verdict_name[op.drain ? op.read_fail : op.failed], verdict_name[intended_bad[index]]));
      end
    end
    drain_all();
  endtask

  // RESET IN MID-TRAFFIC
  // Each round stops a busy stream, once in a replay, and issues a first
  // update in the first cycle after the reset.
  task automatic scenario_reset();
    int id;
    $display("scenario: reset in mid-traffic");
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 40; index++) begin
        int slot;
        slot = 300 + 2 * (index % 4) + (index % 3 == 0 ? 1 : 0);
        id = new_update(slot, TYPE_INT32, 2'b11, !plan_known[slot], random_word(), random_word());
        if (index % 12 == 5) ops[id].predict = 1'b1;
        plan_known[slot] = 1'b1;
        add_plan(id);
      end
      repeat (12 + 7 * round) @(posedge clk);
      @(negedge clk);
      if (sts_hold) count_reset_in_replay++;
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      release_reset();
      add_plan(new_update(300, TYPE_INT64, 2'b11, 1'b1, random_word(), random_word()));
      add_plan(new_update(300, TYPE_INT64, 2'b01, 1'b0, random_word(), random_word()));
      settle();
    end
    drain_all();
  endtask

  // RANDOM TRAFFIC
  task automatic scenario_random(int count, int slots, int fault_rate, int first_rate = 40);
    int base;
    $display("scenario: %0d random operations on %0d words", count, slots);
    base = 200;
    for (int index = 0; index < count; index++) begin
      int slot;
      int id;
      bit first;
      bit [1:0] kind;
      slot = base + ($urandom % slots);
      if (plan_known[slot] && ($urandom % 40 == 0)) begin
        add_plan(new_drain(slot));
        continue;
      end
      first = !plan_known[slot] || ($urandom % 1000 < first_rate);
      kind = first ? 2'($urandom % 3) : plan_kind[slot];
      id = new_update(slot, kind, 2'($urandom % 3 + 1), first,
                      ($urandom % 2) ? edgy_word(kind) : random_word(),
                      ($urandom % 2) ? edgy_word(kind) : random_word());
      ops[id].drop = 2'($urandom % 4 == 0 ? $urandom : 0);
      if ($urandom % 1000 < fault_rate) begin
        ops[id].predict = 1'b1;
        ops[id].persist = ($urandom % 4 == 0);
      end
      if ($urandom % 1000 < fault_rate) ops[id].store = 1'b1;
      if ($urandom % 1000 < fault_rate) ops[id].fault_sum = adder_fault(kind);
      plan_known[slot] = 1'b1;
      plan_kind[slot] = kind;
      add_plan(id);
      if ($urandom % 10 == 0) idle($urandom % 8);
    end
    settle();
    drain_all();
  endtask

  // RUN
  initial begin
    int seed;
    int random_count;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("count=%d", random_count)) random_count = 20000;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $display("lane testbench, seed %0d", seed);

    repeat (4) @(posedge clk);
    release_reset();
    @(posedge clk);
    running = 1'b1;

    scenario_basic();
    scenario_forwarding();
    scenario_overflow();
    scenario_replay();
    scenario_stored();
    scenario_kept_bad();
    scenario_reset();
    phase = 1;
    scenario_random(random_count, 12, 20);
    scenario_random(random_count / 4, 3, 60);
    scenario_random(random_count / 4, 6, 60, 150);

    $display("writes %0d, drains %0d, first %0d, bank partials %0d", count_writes, count_drains, count_first, count_bank);
    $display("forwarded at distance 1..6: %0d %0d %0d %0d %0d %0d", count_forward[1], count_forward[2],
             count_forward[3], count_forward[4], count_forward[5], count_forward[6]);
    $display("squashes %0d, restarts %0d, second mismatches %0d, hold cycles %0d", count_squash, count_restart,
             count_second, count_hold_cycles);
    $display("overflows %0d, stored faults at update %0d, at drain %0d, bad retain entries %0d, adder faults %0d",
             count_overflow, count_bank_fail, count_drain_fail, count_retain_bad, count_adder_fault);
    $display("resets during a replay %0d", count_reset_in_replay);
    for (int part = 0; part < 2; part++) begin
      $display("%s:", part_name[part]);
      $display("  bad partials forwarded at distance 1..6: %0d %0d %0d %0d %0d %0d", count_found_forward[part][1],
               count_found_forward[part][2], count_found_forward[part][3], count_found_forward[part][4],
               count_found_forward[part][5], count_found_forward[part][6]);
      $display("  injected partials forwarded at distance 1..6: %0d %0d %0d %0d %0d %0d",
               count_injected_forward[part][1], count_injected_forward[part][2], count_injected_forward[part][3],
               count_injected_forward[part][4], count_injected_forward[part][5], count_injected_forward[part][6]);
      $display("  kept bad words read from the bank %0d, drained %0d; bad words found with both operands dropped %0d",
               count_bank_kept_bad[part], count_drain_kept_bad[part], count_dropped_bad[part]);
      $display("  first updates over a bad word %0d", count_first_over_bad[part]);
    end
    if (count_squash == 0 || count_restart == 0 || count_second == 0 || count_overflow == 0
        || count_bank_fail == 0 || count_drain_fail == 0 || count_retain_bad == 0 || count_adder_fault == 0
        || count_reset_in_replay == 0) begin
      fail("a case was never reached");
    end
    for (int index = 1; index <= 6; index++) begin
      if (count_forward[index] == 0) fail($sformatf("no forwarding at distance %0d", index));
    end
    for (int part = 0; part < 2; part++) begin
      if (count_bank_kept_bad[part] == 0 || count_drain_kept_bad[part] == 0 || count_dropped_bad[part] == 0
          || count_first_over_bad[part] == 0) begin
        fail($sformatf("a kept bad word case was never reached in the %s part", part_name[part]));
      end
      for (int index = 1; index <= 6; index++) begin
        if (count_found_forward[part][index] == 0 || count_injected_forward[part][index] == 0) begin
          fail($sformatf("no bad partial forwarded at distance %0d in the %s part", index, part_name[part]));
        end
      end
    end
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "lane testbench failed");
    end
    $display("PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #5_000_000;
    $display("FAIL: timeout");
    $fatal(1, "lane testbench timed out");
  end

endmodule

// Slot controller partition: scoreboard, group table, drains and the register bridge.
module cre_slot_ctrl
  import cre_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      hclk,
  input  logic                      hresetn,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [3:0]                scan_in,           // chains 0 to 2 on clk, 3 on hclk
  output logic [3:0]                scan_out,

  // ISSUED OPERATION
  input  logic                      hdr_valid,
  input  logic                      hdr_drain,
  input  logic                      hdr_clear,
  input  logic [SEQ_BITS-1:0]       hdr_seq,
  input  logic [SLOT_BITS-1:0]      hdr_slot,
  input  logic [GROUP_BITS-1:0]     hdr_group,
  input  logic [WORD_BITS-1:0]      hdr_word,
  input  logic [1:0]                hdr_use,
  input  logic [CHILD_BITS-1:0]     hdr_child0,
  input  logic [CHILD_BITS-1:0]     hdr_child1,
  input  logic [1:0]                hdr_malformed,
  input  logic [1:0]                hdr_epoch,         // epoch each operand took at the pins

  // LANE FLAGS AND ALIGNER REQUESTS
  output logic                      ctl_valid,
  output logic [SEQ_BITS-1:0]       ctl_seq,
  output logic                      ctl_first,
  output logic [1:0]                ctl_drop,
  output logic [LANES-1:0]          ctl_inject_predict,
  output logic [LANES-1:0]          ctl_inject_store,
  output logic                      ctl_inject_persist,
  output logic                      ctl_ready,
  output logic [2*GROUPS-1:0]       ctl_type,
  output logic [GROUPS-1:0]         ctl_epoch,
  output logic                      ctl_drain_valid,
  output logic [SLOT_BITS-1:0]      ctl_drain_slot,
  output logic                      ctl_drain_clear,

  // LANE REPORTS
  input  logic                      ctl_squash,
  input  logic [LANES-1:0]          sts_wvalid,
  input  logic [LANES*SEQ_BITS-1:0] sts_wseq,
  input  logic [LANES-1:0]          sts_overflow,
  input  logic [LANES-1:0]          sts_poison,
  input  logic [LANES-1:0]          sts_uncorrectable,
  input  logic [LANES-1:0]          sts_drain_poison,
  input  logic                      sts_drain_valid,   // lane 0 drives a drained word

  // RESULT HEADER
  output logic                      out_valid,
  output logic [GROUP_BITS-1:0]     out_group,
  output logic [WORD_BITS-1:0]      out_word,
  output logic                      out_last,
  output logic                      out_poison,
  output logic                      out_overflow,
  input  logic                      credit_pulse,

  // AHB-LITE
  input  logic                      ahb_hsel,
  input  logic [11:0]               ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [2:0]                ahb_hburst,
  input  logic [3:0]                ahb_hprot,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic [31:0]               ahb_hrdata,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,
  output logic                      irq_error
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // INTERNAL
  logic                      lookup_open;
  logic                      lookup_epoch;
  logic                      lookup_length_ok;
  logic [63:0]               lookup_mask;
  logic                      header_update;
  logic [SEQ_BITS-1:0]       header_seq;
  logic [GROUP_BITS-1:0]     header_group;
  logic                      header_member;
  logic                      settle_needed;
  logic                      settled;
  logic                      complete_valid;
  logic [GROUP_BITS-1:0]     complete_group;
  logic [1:0]                drop_closed_count;
  logic [1:0]                drop_length_count;
  logic [1:0]                drop_mask_count;
  logic [1:0]                drop_duplicate_count;
  logic                      inject_active;
  logic [1:0]                inject_lane;
  logic                      inject_store;
  logic                      inject_persist;
  logic                      event_squash;
  logic                      event_uncorrectable;
  logic [3:0]                event_poison_count;
  logic                      event_credit_overflow;
  logic                      replay_running;
  logic [GROUPS-1:0]         drain_ready;
  logic [GROUPS-1:0]         clear_ready;
  logic [GROUPS-1:0]         group_pending;
  logic [GROUPS-1:0][6:0]    group_length;
  logic [GROUPS-1:0]         group_poison;
  logic [GROUPS-1:0]         group_overflow;
  logic                      sequence_start;
  logic [GROUP_BITS-1:0]     start_group;
  logic                      start_drain;
  logic                      sequence_finish;
  logic [GROUP_BITS-1:0]     finish_group;
  logic                      finish_drain;
  logic [GROUPS-1:0]         reopen;
  logic [7:0]                credit_count;
  logic                      access_valid;
  logic                      access_write;
  logic [GROUP_BITS-1:0]     access_group;
  logic [1:0]                access_register;
  logic [31:0]               access_data;
  logic [31:0]               access_read_data;
  logic                      access_refused;
  logic                      execute;
  logic                      apply;
  logic                      execute_write;
  logic [11:2]               execute_address;
  logic [31:0]               execute_write_data;
  logic [31:0]               execute_read_data;
  logic                      execute_error;
  logic                      core_irq;
  logic                      core_acknowledge;
  logic                      core_link;
  logic [31:0]               core_read_data;
  logic                      core_read_error;
  logic                      bus_request;
  logic                      bus_alive;
  logic [11:2]               bus_address;
  logic                      bus_write;
  logic [31:0]               bus_write_data;
  logic                      ready_for_bus;

  // SCOREBOARD
  cre_ctrl_scoreboard u_scoreboard (
    .clk                  (clk),
    .rst_n                (rst_n),
    .hdr_valid            (hdr_valid),
    .hdr_drain            (hdr_drain),
    .hdr_clear            (hdr_clear),
    .hdr_seq              (hdr_seq),
    .hdr_slot             (hdr_slot),
    .hdr_group            (hdr_group),
    .hdr_use              (hdr_use),
    .hdr_child0           (hdr_child0),
    .hdr_child1           (hdr_child1),
    .hdr_epoch            (hdr_epoch),
    .lookup_open          (lookup_open),
    .lookup_epoch         (lookup_epoch),
    .lookup_length_ok     (lookup_length_ok),
    .lookup_mask          (lookup_mask),
    .inject_active        (inject_active),
    .inject_lane          (inject_lane),
    .inject_store         (inject_store),
    .inject_persist       (inject_persist),
    .header_update        (header_update),
    .header_seq           (header_seq),
    .header_group         (header_group),
    .header_member        (header_member),
    .complete_valid       (complete_valid),
    .complete_group       (complete_group),
    .drop_closed_count    (drop_closed_count),
    .drop_length_count    (drop_length_count),
    .drop_mask_count      (drop_mask_count),
    .drop_duplicate_count (drop_duplicate_count),
    .ctl_valid            (ctl_valid),
    .ctl_seq              (ctl_seq),
    .ctl_first            (ctl_first),
    .ctl_drop             (ctl_drop),
    .ctl_inject_predict   (ctl_inject_predict),
    .ctl_inject_store     (ctl_inject_store),
    .ctl_inject_persist   (ctl_inject_persist),
    .ctl_ready            (ctl_ready),
    .ready_for_bus        (ready_for_bus)
  );

  // GROUP TABLE
  cre_ctrl_groups u_groups (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .hdr_valid           (hdr_valid),
    .hdr_drain           (hdr_drain),
    .hdr_clear           (hdr_clear),
    .hdr_seq             (hdr_seq),
    .hdr_group           (hdr_group),
    .hdr_word            (hdr_word),
    .lookup_open         (lookup_open),
    .lookup_epoch        (lookup_epoch),
    .lookup_length_ok    (lookup_length_ok),
    .lookup_mask         (lookup_mask),
    .header_update       (header_update),
    .header_seq          (header_seq),
    .header_group        (header_group),
    .header_member       (header_member),
    .complete_valid      (complete_valid),
    .complete_group      (complete_group),
    .ctl_squash          (ctl_squash),
    .sts_wvalid          (sts_wvalid),
    .sts_wseq            (sts_wseq),
    .sts_overflow        (sts_overflow),
    .sts_poison          (sts_poison),
    .sts_uncorrectable   (sts_uncorrectable),
    .sts_drain_poison    (sts_drain_poison),
    .event_squash        (event_squash),
    .event_uncorrectable (event_uncorrectable),
    .event_poison_count  (event_poison_count),
    .replay_running      (replay_running),
    .drain_ready         (drain_ready),
    .clear_ready         (clear_ready),
    .group_pending       (group_pending),
    .group_length        (group_length),
    .group_poison        (group_poison),
    .group_overflow      (group_overflow),
    .settle_needed       (settle_needed),
    .settled             (settled),
    .sequence_start      (sequence_start),
    .start_group         (start_group),
    .start_drain         (start_drain),
    .sequence_finish     (sequence_finish),
    .finish_group        (finish_group),
    .finish_drain        (finish_drain),
    .reopen              (reopen),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_group        (access_group),
    .access_register     (access_register),
    .access_data         (access_data),
    .access_read_data    (access_read_data),
    .access_refused      (access_refused),
    .ctl_type            (ctl_type),
    .ctl_epoch           (ctl_epoch)
  );

  // DRAINS AND CLEARS
  cre_ctrl_drain u_drain (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .hdr_valid             (hdr_valid),
    .hdr_drain             (hdr_drain),
    .hdr_clear             (hdr_clear),
    .drain_ready           (drain_ready),
    .clear_ready           (clear_ready),
    .group_pending         (group_pending),
    .group_length          (group_length),
    .group_poison          (group_poison),
    .group_overflow        (group_overflow),
    .settle_needed         (settle_needed),
    .settled               (settled),
    .hold                  ((execute | apply) & execute_write),
    .sequence_start        (sequence_start),
    .start_group           (start_group),
    .start_drain           (start_drain),
    .sequence_finish       (sequence_finish),
    .finish_group          (finish_group),
    .finish_drain          (finish_drain),
    .ctl_drain_valid       (ctl_drain_valid),
    .ctl_drain_slot        (ctl_drain_slot),
    .ctl_drain_clear       (ctl_drain_clear),
    .credit_pulse          (credit_pulse),
    .out_valid             (out_valid),
    .out_group             (out_group),
    .out_word              (out_word),
    .out_last              (out_last),
    .out_poison            (out_poison),
    .out_overflow          (out_overflow),
    .sts_drain_valid       (sts_drain_valid),
    .reopen                (reopen),
    .credit_count          (credit_count),
    .event_credit_overflow (event_credit_overflow)
  );

  // REGISTER BANK
  cre_ctrl_regs u_regs (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .execute                  (execute),
    .apply                 (apply),
    .execute_write            (execute_write),
    .execute_address          (execute_address),
    .execute_write_data       (execute_write_data),
    .execute_read_data        (execute_read_data),
    .execute_error            (execute_error),
    .access_valid          (access_valid),
    .access_write          (access_write),
    .access_group          (access_group),
    .access_register       (access_register),
    .access_data           (access_data),
    .access_read_data      (access_read_data),
    .access_refused        (access_refused),
    .ctl_ready             (ctl_ready),
    .replay_running        (replay_running),
    .credit_count          (credit_count),
    .hdr_valid             (hdr_valid),
    .hdr_drain             (hdr_drain),
    .hdr_clear             (hdr_clear),
    .hdr_malformed         (hdr_malformed),
    .event_squash          (event_squash),
    .event_uncorrectable   (event_uncorrectable),
    .event_poison_count    (event_poison_count),
    .drop_duplicate_count  (drop_duplicate_count),
    .drop_mask_count       (drop_mask_count),
    .drop_length_count     (drop_length_count),
    .drop_closed_count     (drop_closed_count),
    .event_credit_overflow (event_credit_overflow),
    .event_result          (out_valid),
    .event_result_overflow (out_valid & out_overflow),
    .inject_active         (inject_active),
    .inject_lane           (inject_lane),
    .inject_store          (inject_store),
    .inject_persist        (inject_persist),
    .irq                   (core_irq)
  );

  // BRIDGE
  cre_ctrl_bridge_core u_bridge_core (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_ready      (ctl_ready),
    .bus_request     (bus_request),
    .bus_alive       (bus_alive),
    .bus_address     (bus_address),
    .bus_write       (bus_write),
    .bus_write_data  (bus_write_data),
    .acknowledge     (core_acknowledge),
    .link            (core_link),
    .read_data       (core_read_data),
    .read_error      (core_read_error),
    .execute            (execute),
    .apply           (apply),
    .execute_write      (execute_write),
    .execute_address    (execute_address),
    .execute_write_data (execute_write_data),
    .execute_read_data  (execute_read_data),
    .execute_error      (execute_error)
  );

  cre_ctrl_bridge_bus u_bridge_bus (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .core_acknowledge (core_acknowledge),
    .core_ready       (ready_for_bus),
    .core_link        (core_link),
    .core_irq         (core_irq),
    .core_read_data   (core_read_data),
    .core_read_error  (core_read_error),
    .request          (bus_request),
    .alive            (bus_alive),
    .address          (bus_address),
    .write            (bus_write),
    .write_data       (bus_write_data),
    .irq_error        (irq_error)
  );

endmodule

// Core-side register bank: decode, error status, counters, injection and interrupt.
module cre_ctrl_regs
  import cre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // ACCESS FROM THE BRIDGE
  input  logic                  execute,
  input  logic                  apply,
  input  logic                  execute_write,
  input  logic [11:2]           execute_address,
  input  logic [31:0]           execute_write_data,
  output logic [31:0]           execute_read_data,
  output logic                  execute_error,

  // GROUP REGISTERS
  output logic                  access_valid,
  output logic                  access_write,
  output logic [GROUP_BITS-1:0] access_group,
  output logic [1:0]            access_register,
  output logic [31:0]           access_data,
  input  logic [31:0]           access_read_data,
  input  logic                  access_refused,

  // STATUS
  input  logic                  ctl_ready,
  input  logic                  replay_running,
  input  logic [7:0]            credit_count,

  // EVENTS
  input  logic                  hdr_valid,
  input  logic                  hdr_drain,
  input  logic                  hdr_clear,
  input  logic [1:0]            hdr_malformed,
  input  logic                  event_squash,
  input  logic                  event_uncorrectable,
  input  logic [3:0]            event_poison_count,
  input  logic [1:0]            drop_duplicate_count,
  input  logic [1:0]            drop_mask_count,
  input  logic [1:0]            drop_length_count,
  input  logic [1:0]            drop_closed_count,
  input  logic                  event_credit_overflow,
  input  logic                  event_result,
  input  logic                  event_result_overflow,

  // INJECTION AND INTERRUPT
  output logic                  inject_active,
  output logic [1:0]            inject_lane,
  output logic                  inject_store,
  output logic                  inject_persist,
  output logic                  irq
);

  localparam logic [23:0] ENGINE = 24'h43_5245;
  localparam int ERRORS = 12;
  localparam int COUNTERS = 10;

  // WORD INDEX OF THE LOW REGISTERS
  localparam logic [5:0] INDEX_ID = 6'h00;
  localparam logic [5:0] INDEX_CONFIG = 6'h01;
  localparam logic [5:0] INDEX_STATUS = 6'h02;
  localparam logic [5:0] INDEX_ERR_STATUS = 6'h04;
  localparam logic [5:0] INDEX_IRQ_ENABLE = 6'h05;
  localparam logic [5:0] INDEX_INJECT = 6'h06;
  localparam logic [5:0] INDEX_COUNTER = 6'h08;

  // DECODE
  logic        low_space;
  logic [5:0]  low_index;
  logic [7:0]  group_offset;
  logic        group_space;
  logic        counter_hit;
  logic [5:0]  counter_index;

  assign low_space = execute_address[11:8] == 4'd0;
  assign low_index = execute_address[7:2];
  assign group_offset = execute_address[11:4] - 8'h10;
  assign group_space = !low_space && group_offset < 8'(GROUPS);
  assign counter_index = low_index - INDEX_COUNTER;
  assign counter_hit = low_index >= INDEX_COUNTER && counter_index < 6'(COUNTERS);

  assign access_valid = execute & group_space;
  assign access_write = execute_write;
  assign access_group = GROUP_BITS'(group_offset);
  assign access_register = execute_address[3:2];
  assign access_data = execute_write_data;

  // IDENTIFIER
  // The low byte is the version, set by metal in u_version.
  logic [7:0]  version;
  logic [31:0] identifier;

  cre_version u_version (
    .version (version)
  );

  assign identifier = {ENGINE, version};

  // REGISTERS
  logic [ERRORS-1:0]            error_status;
  logic [ERRORS-1:0]            irq_enable;
  logic [3:0]                   inject_count;
  logic [COUNTERS-1:0][15:0]    counter_value;

  // READ AND ERROR
  logic [31:0] low_read_data;
  logic        low_mapped;
  logic        low_read_only;

  always_comb begin
    low_read_data = '0;
    low_mapped = 1'b1;
    low_read_only = 1'b0;
    case (low_index)
      INDEX_ID: begin
        low_read_data = identifier;
        low_read_only = 1'b1;
      end
      INDEX_CONFIG: begin
        low_read_data = {12'd0, 4'(RW_DISTANCE), 1'b0, 7'(WORDS), 2'd0, 6'(GROUPS)};
        low_read_only = 1'b1;
      end
      INDEX_STATUS: begin
        low_read_data = {16'd0, credit_count, 6'd0, replay_running, ctl_ready};
        low_read_only = 1'b1;
      end
      INDEX_ERR_STATUS:
        low_read_data = 32'(error_status);
      INDEX_IRQ_ENABLE:
        low_read_data = 32'(irq_enable);
      INDEX_INJECT:
        low_read_data = {24'd0, inject_count, inject_persist, inject_store, inject_lane};
      default: begin
        low_mapped = counter_hit;
        for (int i = 0; i < COUNTERS; i++)
          if (counter_index == 6'(i))
            low_read_data = 32'(counter_value[i]);
      end
    endcase
  end

  // GSTATUS is read-only and answers a write with ERROR without counting it as refused.
  always_comb
    if (low_space)
      execute_error = !low_mapped || (execute_write && low_read_only);
    else if (group_space)
      execute_error = (execute_write && access_register == 2'd3) || access_refused;
    else
      execute_error = 1'b1;

  always_comb
    if (execute_write || execute_error)
      execute_read_data = '0;
    else if (low_space)
      execute_read_data = low_read_data;
    else
      execute_read_data = access_read_data;

  // WRITES
  logic write_low;
  logic write_error_status;
  logic write_irq_enable;
  logic write_inject;

  assign write_low = apply && execute_write && low_space;
  assign write_error_status = write_low && low_index == INDEX_ERR_STATUS;
  assign write_irq_enable = write_low && low_index == INDEX_IRQ_ENABLE;
  assign write_inject = write_low && low_index == INDEX_INJECT;

  always_ff @(posedge clk)
    if (!rst_n)
      irq_enable <= ERRORS'(12'h006);
    else if (write_irq_enable)
      irq_enable <= execute_write_data[ERRORS-1:0];

  // INJECTION
  logic issue_update;

  assign issue_update = hdr_valid & ~hdr_drain & ~hdr_clear;
  assign inject_active = inject_count != 4'd0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      inject_lane <= '0;
      inject_store <= 1'b0;
      inject_persist <= 1'b0;
      inject_count <= '0;
    end
    else if (write_inject) begin
      inject_lane <= execute_write_data[1:0];
      inject_store <= execute_write_data[2];
      inject_persist <= execute_write_data[3];
      inject_count <= execute_write_data[7:4];
    end
    else if (issue_update && inject_active) begin
      inject_count <= inject_count - 4'd1;
    end

  // EVENTS
  logic       update;
  logic [1:0] malformed_count;
  logic       credit_overflow;

  always_ff @(posedge clk)
    if (!rst_n) begin
      update <= 1'b0;
      malformed_count <= '0;
      credit_overflow <= 1'b0;
    end
    else begin
      update <= issue_update;
      malformed_count <= 2'(hdr_malformed[0]) + 2'(hdr_malformed[1]);
      credit_overflow <= event_credit_overflow;
    end

  // ERROR STATUS
  // A bit set in the cycle of its clear stays set.
  logic [ERRORS-1:0] error_set;
  logic [ERRORS-1:0] error_clear;

  assign error_set = {|counter_saturated,
                      event_result_overflow,
                      credit_overflow,
                      access_refused,
                      malformed_count != 2'd0,
                      drop_closed_count != 2'd0,
                      drop_length_count != 2'd0,
                      drop_mask_count != 2'd0,
                      drop_duplicate_count != 2'd0,
                      event_poison_count != 4'd0,
                      event_uncorrectable,
                      event_squash};
  assign error_clear = execute_write_data[ERRORS-1:0] & {ERRORS{write_error_status}};

  always_ff @(posedge clk)
    if (!rst_n)
      error_status <= '0;
    else
      error_status <= (error_status & ~error_clear) | error_set;

  always_ff @(posedge clk)
    if (!rst_n)
      irq <= 1'b0;
    else
      irq <= |(error_status & irq_enable);

  // COUNTERS
  logic [COUNTERS-1:0] counter_clear;
  logic [COUNTERS-1:0] counter_saturated;

  always_comb
    for (int i = 0; i < COUNTERS; i++)
      counter_clear[i] = write_low && counter_hit && counter_index == 6'(i);

  cre_ctrl_counter #(.INCREMENT_BITS(1)) u_count_corrected (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (counter_clear[0]),
    .increment (event_squash),
    .count     (counter_value[0]),
    .saturated (counter_saturated[0])
  );

  cre_ctrl_counter #(.INCREMENT_BITS(1)) u_count_uncorrectable (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (counter_clear[1]),
    .increment (event_uncorrectable),
    .count     (counter_value[1]),
    .saturated (counter_saturated[1])
  );

  cre_ctrl_counter #(.INCREMENT_BITS(4)) u_count_poison (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (counter_clear[2]),
    .increment (event_poison_count),
    .count     (counter_value[2]),
    .saturated (counter_saturated[2])
  );

  cre_ctrl_counter #(.INCREMENT_BITS(2)) u_count_duplicate (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (counter_clear[3]),
    .increment (drop_duplicate_count),
    .count     (counter_value[3]),
    .saturated (counter_saturated[3])
  );

  cre_ctrl_counter #(.INCREMENT_BITS(2)) u_count_mask (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (counter_clear[4]),
    .increment (drop_mask_count),
    .count     (counter_value[4]),
    .saturated (counter_saturated[4])
  );

  cre_ctrl_counter #(.INCREMENT_BITS(2)) u_count_length (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (counter_clear[5]),
    .increment (drop_length_count),
    .count     (counter_value[5]),
    .saturated (counter_saturated[5])
  );

  cre_ctrl_counter #(.INCREMENT_BITS(2)) u_count_closed (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (counter_clear[6]),
    .increment (drop_closed_count),
    .count     (counter_value[6]),
    .saturated (counter_saturated[6])
  );

  cre_ctrl_counter #(.INCREMENT_BITS(2)) u_count_malformed (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (counter_clear[7]),
    .increment (malformed_count),
    .count     (counter_value[7]),
    .saturated (counter_saturated[7])
  );

  cre_ctrl_counter #(.INCREMENT_BITS(1)) u_count_results (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (counter_clear[8]),
    .increment (event_result),
    .count     (counter_value[8]),
    .saturated (counter_saturated[8])
  );

  cre_ctrl_counter #(.INCREMENT_BITS(1)) u_count_updates (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (counter_clear[9]),
    .increment (update),
    .count     (counter_value[9]),
    .saturated (counter_saturated[9])
  );

endmodule

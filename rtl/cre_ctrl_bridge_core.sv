// Core-clock half of the register bridge.
module cre_ctrl_bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  // FROM THE BUS HALF
  input  logic        bus_request,
  input  logic        bus_alive,
  input  logic [11:2] bus_address,
  input  logic        bus_write,
  input  logic [31:0] bus_write_data,

  // TO THE BUS HALF
  output logic        acknowledge,
  output logic        link,
  output logic [31:0] read_data,
  output logic        read_error,

  // TO THE REGISTER BANK
  output logic        execute,
  output logic        apply,
  output logic        execute_write,
  output logic [11:2] execute_address,
  output logic [31:0] execute_write_data,
  input  logic [31:0] execute_read_data,
  input  logic        execute_error
);

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    EXECUTE,
    APPLY,
    ANSWER
  } core_state_t;

  core_state_t state;
  logic        request;
  logic        alive;

  // SYNCHRONIZERS
  cre_sync #(.WIDTH(1)) u_sync_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (bus_request),
    .data_out (request)
  );

  cre_sync #(.WIDTH(1)) u_sync_alive (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (bus_alive),
    .data_out (alive)
  );

  // LINK
  // This half runs only while the bus half is out of reset and the core is
  // ready. The bus half waits for link before it raises a request.
  always_ff @(posedge clk)
    if (!rst_n)
      link <= 1'b0;
    else
      link <= alive & core_ready;

  // HANDSHAKE
  // After its reset this half waits for a low request, so that a request
  // left over from before the reset is never taken as a new one. An access
  // once taken runs through EXECUTE and APPLY even if the link drops, so it
  // completes in the core while the bus half discards its answer.
  always_ff @(posedge clk)
    if (!rst_n)
      state <= WAIT_LOW;
    else
      case (state)
        WAIT_LOW:
          if (link && !request)
            state <= IDLE;
        IDLE:
          if (!link)
            state <= WAIT_LOW;
          else if (request)
            state <= EXECUTE;
        EXECUTE:
          state <= APPLY;
        APPLY:
          state <= link ? ANSWER : WAIT_LOW;
        default:
          if (!link)
            state <= WAIT_LOW;
          else if (!request)
            state <= IDLE;
      endcase

  // The acknowledge crosses to the bus clock, so it has a flop of its own.
  always_ff @(posedge clk)
    if (!rst_n || !link)
      acknowledge <= 1'b0;
    else if (state == APPLY)
      acknowledge <= 1'b1;
    else if (state == ANSWER && !request)
      acknowledge <= 1'b0;

  // An access is decided and read in EXECUTE, and its write lands in APPLY.
  // Address and data stay in their registers through both.
  assign execute = state == EXECUTE;
  assign apply = state == APPLY;

  // QUALIFIED CAPTURE
  // The bus half holds address and data stable while its request is high.
  always_ff @(posedge clk)
    if (state == IDLE && request) begin
      execute_address <= bus_address;
      execute_write <= bus_write;
      execute_write_data <= bus_write_data;
    end

  always_ff @(posedge clk)
    if (execute) begin
      read_data <= execute_read_data;
      read_error <= execute_error;
    end

endmodule

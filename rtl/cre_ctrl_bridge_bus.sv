// AHB-Lite slave and bus-clock half of the register bridge.
module cre_ctrl_bridge_bus (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // FROM THE CORE HALF
  input  logic        core_acknowledge,
  input  logic        core_ready,
  input  logic        core_link,
  input  logic        core_irq,
  input  logic [31:0] core_read_data,
  input  logic        core_read_error,

  // TO THE CORE HALF
  output logic        request,
  output logic        alive,
  output logic [11:2] address,
  output logic        write,
  output logic [31:0] write_data,

  output logic        irq_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    REQUEST,
    ERROR
  } bus_state_t;

  bus_state_t state;
  logic       acknowledge;
  logic       ready;
  logic       link;
  logic       accept;
  logic       bad_size;
  logic [2:0] tail_accepts;

  // SYNCHRONIZERS
  cre_sync #(.WIDTH(1)) u_sync_acknowledge (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (core_acknowledge),
    .data_out (acknowledge)
  );

  // Core status and link are synchronized without reset, so they are valid
  // in the first cycle after hresetn and an early access is not refused.
  cre_sync #(.WIDTH(1)) u_sync_ready (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (core_ready),
    .data_out (ready)
  );

  cre_sync #(.WIDTH(1)) u_sync_link (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (core_link),
    .data_out (link)
  );

  cre_sync #(.WIDTH(1)) u_sync_irq (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (core_irq),
    .data_out (irq_error)
  );

  // ADDRESS PHASE
  // Captured without reset. HTRANS is IDLE throughout a bus reset, so an
  // access in the first cycle after it is taken.
  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready;

  always_ff @(posedge hclk)
    if (accept) begin
      address <= ahb_haddr[11:2];
      write <= ahb_hwrite;
      bad_size <= ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0;
    end

  // BRIDGE RESET
  // The bus half stays down until the core half has been seen down, so that
  // the core half always restarts with a bus reset, however short.
  always_ff @(posedge hclk)
    if (!hresetn)
      alive <= 1'b0;
    else if (!link)
      alive <= 1'b1;

  // ACCESS IN THE RESET TAIL
  // The reset reaches this half four hclk edges after the pin, and the master
  // may start an access in between. Such an access is held with wait states
  // until the bridge is up. An access driven in the cycle of the release is
  // taken three edges before the reset ends here, so the accepts of the last
  // three edges are kept. A history of fixed length empties within three
  // edges of any start state, since HTRANS is IDLE throughout a bus reset,
  // so no start state can hold the slave in WAIT.
  always_ff @(posedge hclk)
    tail_accepts <= {tail_accepts[1:0], accept & ~hresetn};

  // TRANSFER
  always_ff @(posedge hclk)
    if (!hresetn) begin
      request <= 1'b0;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      if (accept || tail_accepts != 3'b000) begin
        state <= WAIT;
        ahb_hreadyout <= 1'b0;
      end
      else begin
        state <= IDLE;
        ahb_hreadyout <= 1'b1;
      end
    end
    else
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (accept) begin
            state <= WAIT;
            ahb_hreadyout <= 1'b0;
          end
        end
        WAIT:
          if (bad_size || !ready) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end
          else if (alive && link && !acknowledge) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        REQUEST:
          if (acknowledge) begin
            request <= 1'b0;
            ahb_hrdata <= core_read_data;
            if (core_read_error) begin
              state <= ERROR;
              ahb_hresp <= 1'b1;
            end
            else begin
              state <= IDLE;
              ahb_hreadyout <= 1'b1;
            end
          end
          else if (!link) begin
            request <= 1'b0;
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end
        default: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase

  // WRITE DATA
  // Held from the request until the next transfer raises one.
  always_ff @(posedge hclk)
    if (state == WAIT)
      write_data <= ahb_hwdata;

endmodule

//------------------------------------------------------------------------------
// tlr_ahb_slave.sv
// AHB-Lite slave and register request
//------------------------------------------------------------------------------

module tlr_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // Request to the core
  output logic        req,
  output logic [11:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,

  // Acknowledge from the core
  input  logic        ack_sync,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        core_ready_sync
);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    WAIT,
    REQUEST,
    ERROR
  } state_t;

  state_t state;
  logic   transfer;
  logic   bad_format;

  //----------------------------------------------------------------------------
  // Address phase
  //----------------------------------------------------------------------------

  assign transfer   = hsel & htrans[1] & hready & hreadyout;
  assign bad_format = (hsize != 3'b010) | (haddr[1:0] != 2'b00);

  //----------------------------------------------------------------------------
  // Transfer control
  //----------------------------------------------------------------------------

  // A new request is raised only once the acknowledge of the previous one has
  // fallen. After hresetn that acknowledge can still be high, because the core
  // may have taken a request that the reset cut short. A read raises its
  // request in the address phase, and a write one cycle later with its data.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state     <= IDLE;
      req       <= 1'b0;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hresp <= 1'b0;
          if (transfer) begin
            hreadyout <= 1'b0;
            if (bad_format || !core_ready_sync) begin
              hresp <= 1'b1;
              state <= ERROR;
            end else if (!hwrite && !ack_sync) begin
              req   <= 1'b1;
              state <= REQUEST;
            end else begin
              state <= CAPTURE;
            end
          end
        end

        CAPTURE, WAIT: begin
          if (!core_ready_sync) begin
            hresp <= 1'b1;
            state <= ERROR;
          end else if (!ack_sync) begin
            req   <= 1'b1;
            state <= REQUEST;
          end else begin
            state <= WAIT;
          end
        end

        REQUEST: begin
          if (ack_sync) begin
            req <= 1'b0;
            if (ack_error) begin
              hresp <= 1'b1;
              state <= ERROR;
            end else begin
              hreadyout <= 1'b1;
              state     <= IDLE;
            end
          end else if (!core_ready_sync) begin
            req   <= 1'b0;
            hresp <= 1'b1;
            state <= ERROR;
          end
        end

        ERROR: begin
          hreadyout <= 1'b1;
          state     <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  //----------------------------------------------------------------------------
  // Held payload
  //----------------------------------------------------------------------------

  // The payload changes only while req is low and takes no reset, so a fabric
  // reset never alters what the core may still be reading
  always_ff @(posedge hclk) begin
    if (state == IDLE && transfer) begin
      req_addr  <= haddr;
      req_write <= hwrite;
    end
    if (state == CAPTURE) begin
      req_wdata <= hwdata;
    end
  end

  //----------------------------------------------------------------------------
  // Read data
  //----------------------------------------------------------------------------

  // ack_rdata is held by the core while its acknowledge is high, so it is
  // stable whenever ack_sync is seen high
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (state == REQUEST && ack_sync) begin
      hrdata <= ack_rdata;
    end
  end

endmodule

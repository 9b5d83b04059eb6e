//------------------------------------------------------------------------------
// tlr_regs.sv
// Registers and counters in the core domain
//------------------------------------------------------------------------------

module tlr_regs #(
  parameter int LANES    = 4,
  parameter int CREDITS  = 128,
  parameter int REVISION = 0
) (
  input  logic        clk,
  input  logic        rst,

  // Handshake with the slave
  input  logic        req_sync,
  input  logic [11:0] req_addr,
  input  logic        req_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,
  output logic        core_ready,

  // Configuration
  output logic [13:0] cfg_width_px,
  output logic [13:0] cfg_height_px,
  output logic [1:0]  cfg_tiler_id,
  output logic [15:0] cfg_clear_value,

  // Clear
  output logic        clear_req,
  input  logic        clear_busy,
  input  logic        clear_done,

  // Status and events
  input  logic        idle,
  input  logic [7:0]  occupancy,
  input  logic        prim_taken,
  input  logic        entry_sent,
  input  logic [3:0]  cull_count_inc
);

  //----------------------------------------------------------------------------
  // Register map
  //----------------------------------------------------------------------------

  localparam logic [11:0] ADDR_CONFIG      = 12'h000;
  localparam logic [11:0] ADDR_TARGET      = 12'h004;
  localparam logic [11:0] ADDR_TILER       = 12'h008;
  localparam logic [11:0] ADDR_CLEAR_VALUE = 12'h00C;
  localparam logic [11:0] ADDR_COMMAND     = 12'h010;
  localparam logic [11:0] ADDR_STATUS      = 12'h014;
  localparam logic [11:0] ADDR_PRIM_COUNT  = 12'h018;
  localparam logic [11:0] ADDR_ENTRY_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_CULL_COUNT  = 12'h020;

  localparam logic [13:0] MAX_WIDTH_PX  = 14'd8192;
  localparam logic [13:0] MAX_HEIGHT_PX = 14'd4096;

  logic [13:0] target_width;
  logic [13:0] target_height;
  logic [1:0]  tiler_id;
  logic [15:0] clear_value;
  logic [31:0] prim_count;
  logic [31:0] entry_count;
  logic [31:0] cull_count;

  logic        armed;
  logic        access;
  logic        write;
  logic [31:0] read_data;
  logic        error;
  logic        status_idle;
  logic        status_clear_busy;

  //----------------------------------------------------------------------------
  // Handshake
  //----------------------------------------------------------------------------

  // A request that is already high when the core leaves reset is ignored until
  // it has been seen low, because the slave ends it with ERROR and the master
  // may retry it. This keeps a write from taking effect twice.
  assign access = req_sync & armed;
  assign write  = access & req_write & ~error;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed      <= 1'b0;
      ack        <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      if (!req_sync) begin
        armed <= 1'b1;
        ack   <= 1'b0;
      end else if (armed) begin
        armed <= 1'b0;
        ack   <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      ack_rdata <= read_data;
      ack_error <= error;
    end
  end

  //----------------------------------------------------------------------------
  // Decode and read
  //----------------------------------------------------------------------------

  assign status_clear_busy = clear_req | clear_busy;
  assign status_idle       = idle & ~status_clear_busy;

  always_comb begin
    read_data = '0;
    error     = 1'b0;
    case (req_addr)
      ADDR_CONFIG: begin
        read_data[3:0]  = 4'(LANES);
        read_data[15:8] = 8'(CREDITS);
        read_data[16]   = 1'(REVISION);
        error           = req_write;
      end
      ADDR_TARGET: begin
        read_data[13:0]  = target_width;
        read_data[29:16] = target_height;
      end
      ADDR_TILER: begin
        read_data[1:0] = tiler_id;
      end
      ADDR_CLEAR_VALUE: begin
        read_data[15:0] = clear_value;
      end
      ADDR_COMMAND: begin
      end
      ADDR_STATUS: begin
        read_data[0]    = status_idle;
        read_data[1]    = status_clear_busy;
        read_data[15:8] = occupancy;
        error           = req_write;
      end
      ADDR_PRIM_COUNT: begin
        read_data = prim_count;
        error     = req_write;
      end
      ADDR_ENTRY_COUNT: begin
        read_data = entry_count;
        error     = req_write;
      end
      ADDR_CULL_COUNT: begin
        read_data = cull_count;
        error     = req_write;
      end
      default: begin
        error = 1'b1;
      end
    endcase
  end

  //----------------------------------------------------------------------------
  // Configuration registers
  //----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      target_width  <= MAX_WIDTH_PX;
      target_height <= MAX_HEIGHT_PX;
      tiler_id      <= 2'd0;
      clear_value   <= 16'hFFFF;
    end else if (write) begin
      case (req_addr)
        ADDR_TARGET: begin
          target_width  <= req_wdata[13:0];
          target_height <= req_wdata[29:16];
        end
        ADDR_TILER: begin
          tiler_id <= req_wdata[1:0];
        end
        ADDR_CLEAR_VALUE: begin
          clear_value <= req_wdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign cfg_width_px    = (target_width > MAX_WIDTH_PX) ? MAX_WIDTH_PX : target_width;
  assign cfg_height_px   = (target_height > MAX_HEIGHT_PX) ? MAX_HEIGHT_PX : target_height;
  assign cfg_tiler_id    = tiler_id;
  assign cfg_clear_value = clear_value;

  //----------------------------------------------------------------------------
  // Clear request
  //----------------------------------------------------------------------------

  // A CLEAR written in the cycle that ends a clear requests another one
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_req <= 1'b0;
    end else if (write && req_addr == ADDR_COMMAND && req_wdata[0]) begin
      clear_req <= 1'b1;
    end else if (clear_done) begin
      clear_req <= 1'b0;
    end
  end

  //----------------------------------------------------------------------------
  // Event counters
  //----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      prim_count  <= '0;
      entry_count <= '0;
      cull_count  <= '0;
    end else begin
      prim_count  <= prim_count + 32'(prim_taken);
      entry_count <= entry_count + 32'(entry_sent);
      cull_count  <= cull_count + 32'(cull_count_inc);
    end
  end

endmodule

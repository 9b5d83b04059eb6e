//------------------------------------------------------------------------------
// wakatipu_tlr.sv
// Binning tiler with hierarchical depth culling
//------------------------------------------------------------------------------

module wakatipu_tlr #(
  parameter int LANES   = 8,
  parameter int CREDITS = 128
) (
  // Primitive input
  input  logic         prim_valid,
  input  logic [363:0] prim_data,
  output logic         prim_credit,

  // Bin-list stream
  output logic         bin_valid,
  output logic [127:0] bin_data,
  input  logic         bin_ready,

  // AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  // Clock, reset and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  output logic [15:0]  scan_out
);

  localparam int GROUP_TILES = (LANES == 8) ? 8 : 4;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  //----------------------------------------------------------------------------
  // Core reset
  //----------------------------------------------------------------------------

  logic rst;

  tlr_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  //----------------------------------------------------------------------------
  // Primitive capture and queue
  //----------------------------------------------------------------------------

  logic         cap_valid;
  logic [363:0] cap_data;
  logic         rec_valid;
  logic [363:0] rec_data;
  logic         rec_ready;
  logic [7:0]   occupancy;
  logic         queue_empty;
  logic         prim_taken;

  tlr_prim_in #(
    .CREDITS (CREDITS)
  ) u_prim_in (
    .clk         (core_clk),
    .rst         (rst),
    .prim_valid  (prim_valid),
    .prim_data   (prim_data),
    .prim_credit (prim_credit),
    .cap_valid   (cap_valid),
    .cap_data    (cap_data),
    .rec_taken   (prim_taken)
  );

  tlr_prim_queue u_prim_queue (
    .clk       (core_clk),
    .rst       (rst),
    .test_mode (test_mode),
    .cap_valid (cap_valid),
    .cap_data  (cap_data),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .rec_ready (rec_ready),
    .occupancy (occupancy),
    .empty     (queue_empty)
  );

  //----------------------------------------------------------------------------
  // Walker and tile stages
  //----------------------------------------------------------------------------

  logic [13:0] cfg_width_px;
  logic [13:0] cfg_height_px;
  logic [1:0]  cfg_tiler_id;
  logic [15:0] cfg_clear_value;
  logic        clear_req;
  logic        clear_start;
  logic        clear_busy;
  logic        clear_done;
  logic        walker_idle;

  logic                      grp_valid;
  logic                      grp_ready;
  logic [6:0]                grp_qx;
  logic [5:0]                grp_qy;
  logic [GROUP_TILES-1:0]    grp_outside;
  logic [GROUP_TILES-1:0]    grp_covered;
  logic [16*GROUP_TILES-1:0] grp_tzmin;
  logic [16*GROUP_TILES-1:0] grp_tzmax;
  logic [13:0]               grp_id;
  logic [6:0]                grp_tag;
  logic                      grp_first;

  logic table_idle;

  // The walker holds the tile tester and depth range stages, so the table is
  // the only part of the pipeline it must be told about
  tlr_walker #(
    .LANES (LANES)
  ) u_walker (
    .clk           (core_clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .prim_taken    (prim_taken),
    .cfg_width_px  (cfg_width_px),
    .cfg_height_px (cfg_height_px),
    .cfg_tiler_id  (cfg_tiler_id),
    .clear_req     (clear_req),
    .clear_start   (clear_start),
    .clear_busy    (clear_busy),
    .pipe_empty    (table_idle),
    .grp_valid     (grp_valid),
    .grp_ready     (grp_ready),
    .grp_qx        (grp_qx),
    .grp_qy        (grp_qy),
    .grp_outside   (grp_outside),
    .grp_covered   (grp_covered),
    .grp_tzmin     (grp_tzmin),
    .grp_tzmax     (grp_tzmax),
    .grp_id        (grp_id),
    .grp_tag       (grp_tag),
    .grp_first     (grp_first),
    .walker_idle   (walker_idle)
  );

  //----------------------------------------------------------------------------
  // Depth-bound table
  //----------------------------------------------------------------------------

  logic [3:0]             cull_count_inc;
  logic                   res_valid;
  logic                   res_first;
  logic [6:0]             res_qx;
  logic [5:0]             res_qy;
  logic [13:0]            res_id;
  logic [6:0]             res_tag;
  logic [GROUP_TILES-1:0] res_survivors;
  logic [GROUP_TILES-1:0] res_covered;
  logic [15:0]            res_zmin;
  logic [15:0]            res_zmax;
  logic [2:0]             res_room;

  tlr_depth_table #(
    .LANES (LANES)
  ) u_depth_table (
    .clk            (core_clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .grp_valid      (grp_valid),
    .grp_ready      (grp_ready),
    .grp_qx         (grp_qx),
    .grp_qy         (grp_qy),
    .grp_outside    (grp_outside),
    .grp_covered    (grp_covered),
    .grp_tzmin      (grp_tzmin),
    .grp_tzmax      (grp_tzmax),
    .grp_id         (grp_id),
    .grp_tag        (grp_tag),
    .grp_first      (grp_first),
    .clear_start    (clear_start),
    .clear_value    (cfg_clear_value),
    .clear_busy     (clear_busy),
    .clear_done     (clear_done),
    .table_idle     (table_idle),
    .cull_count_inc (cull_count_inc),
    .res_valid      (res_valid),
    .res_first      (res_first),
    .res_qx         (res_qx),
    .res_qy         (res_qy),
    .res_id         (res_id),
    .res_tag        (res_tag),
    .res_survivors  (res_survivors),
    .res_covered    (res_covered),
    .res_zmin       (res_zmin),
    .res_zmax       (res_zmax),
    .res_room       (res_room)
  );

  //----------------------------------------------------------------------------
  // Entry builder
  //----------------------------------------------------------------------------

  logic front_idle;
  logic bin_idle;
  logic entry_sent;
  logic idle;

  assign front_idle = !cap_valid && queue_empty && walker_idle;

  tlr_bin_out #(
    .LANES (LANES)
  ) u_bin_out (
    .clk           (core_clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .res_valid     (res_valid),
    .res_first     (res_first),
    .res_qx        (res_qx),
    .res_qy        (res_qy),
    .res_id        (res_id),
    .res_tag       (res_tag),
    .res_survivors (res_survivors),
    .res_covered   (res_covered),
    .res_zmin      (res_zmin),
    .res_zmax      (res_zmax),
    .res_room      (res_room),
    .cfg_tiler_id  (cfg_tiler_id),
    .upstream_idle (front_idle && table_idle),
    .bin_valid     (bin_valid),
    .bin_data      (bin_data),
    .bin_ready     (bin_ready),
    .entry_sent    (entry_sent),
    .bin_idle      (bin_idle)
  );

  assign idle = front_idle && table_idle && bin_idle && !clear_req;

  //----------------------------------------------------------------------------
  // Register crossing
  //----------------------------------------------------------------------------

  logic        req;
  logic        req_sync;
  logic [11:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic        ack_sync;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        core_ready;
  logic        core_ready_sync;

  tlr_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_sync)
  );

  // The two synchronizers into hclk take no reset. Their outputs are then
  // true in the first cycle after hresetn rises, so the slave neither errors
  // a ready core nor misses an acknowledge still owed from before the reset.
  tlr_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  tlr_sync #(
    .WIDTH (1)
  ) u_core_ready_sync (
    .clk (hclk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  //----------------------------------------------------------------------------
  // Registers and AHB-Lite slave
  //----------------------------------------------------------------------------

  tlr_regs #(
    .LANES   (LANES),
    .CREDITS (CREDITS)
  ) u_regs (
    .clk             (core_clk),
    .rst             (rst),
    .req_sync        (req_sync),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error),
    .core_ready      (core_ready),
    .cfg_width_px    (cfg_width_px),
    .cfg_height_px   (cfg_height_px),
    .cfg_tiler_id    (cfg_tiler_id),
    .cfg_clear_value (cfg_clear_value),
    .clear_req       (clear_req),
    .clear_busy      (clear_busy),
    .clear_done      (clear_done),
    .idle            (idle),
    .occupancy       (occupancy),
    .prim_taken      (prim_taken),
    .entry_sent      (entry_sent),
    .cull_count_inc  (cull_count_inc)
  );

  tlr_ahb_slave u_ahb_slave (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .req             (req),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .ack_sync        (ack_sync),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error),
    .core_ready_sync (core_ready_sync)
  );

endmodule

// ----------------------------------------------------------------------------
// tlr_depth_range.sv    Conservative 16-bit depth range of each tile
// ----------------------------------------------------------------------------

module tlr_depth_range #(
  parameter int LANES       = 4,
  parameter int GROUP_TILES = (LANES == 8) ? 8 : 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_mode,

  // First stage
  input  logic                       stage_load,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       stage_phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [47:0]                corner_least,
  input  logic [47:0]                corner_greatest,
  input  logic [47:0]                quad_offset,
  input  logic [34:0]                z_dx,
  input  logic [36:0]                z_dx3,
  input  logic [34:0]                z_dy,

  // Group register
  input  logic                       group_load,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       group_phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]                floor_low,
  input  logic [15:0]                floor_high,
  input  logic [15:0]                floor_min,
  input  logic [16:0]                ceil_low,
  input  logic [15:0]                ceil_high,
  input  logic [15:0]                ceil_min,
  input  logic                       plane_off,
  input  logic                       discard,
  output logic [16*GROUP_TILES-1:0]  grp_tzmin,
  output logic [16*GROUP_TILES-1:0]  grp_tzmax
);


  logic [LANES-1:0][27:0] lane_low;
  logic [LANES-1:0][27:0] lane_high;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0]  column;
    logic        row;
    logic [47:0] column_step;
    logic [47:0] row_step;
    // The low 20 bits only carry into the bound.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [47:0] least;
    logic [47:0] greatest;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        stage_clk;

    if (LANES == 2) begin : g_two
      assign column = 2'(lane);
      assign row    = stage_phase;
    end else if (LANES == 4) begin : g_four
      assign column = 2'(lane & 1);
      assign row    = 1'((lane >> 1) & 1);
    end else begin : g_eight
      assign column = 2'(((lane >> 2) << 1) | (lane & 1));
      assign row    = 1'((lane >> 1) & 1);
    end

    always_comb begin
      case (column)
        2'd0:    column_step = 48'd0;
        2'd1:    column_step = 48'(signed'(z_dx)) <<< 5;
        2'd2:    column_step = 48'(signed'(z_dx)) <<< 6;
        default: column_step = 48'(signed'(z_dx3)) <<< 5;
      endcase
    end

    assign row_step = row ? (48'(signed'(z_dy)) <<< 5) : 48'd0;
    assign least    = corner_least + quad_offset + column_step + row_step;
    assign greatest = corner_greatest + quad_offset + column_step + row_step;

    tlr_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load),
      .reset       (rst),
      .test_enable (test_mode),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      lane_low[lane]  <= least[47:20];
      lane_high[lane] <= greatest[47:20];
    end
  end

  // ==========================================================================
  // Clamp and group register
  // ==========================================================================

  for (genvar tile = 0; tile < GROUP_TILES; tile++) begin : g_tile
    localparam int LANE = tile % LANES;

    logic signed [27:0] low;
    logic signed [27:0] high;
    logic [15:0]        low_clamped;
    logic [15:0]        high_clamped;
    logic               load;
    logic               group_clk;
    logic [15:0]        held_low;
    logic [15:0]        held_high;

    assign low  = lane_low[LANE];
    assign high = lane_high[LANE];

    // Both compares work on the raw bound, so they run side by side.
    always_comb begin
      if (plane_off) begin
        low_clamped = floor_low;
      end else if (low < signed'(28'(floor_low))) begin
        low_clamped = floor_min;
      end else if (low > signed'(28'(floor_high))) begin
        low_clamped = floor_high;
      end else begin
        low_clamped = low[15:0];
      end
    end

    always_comb begin
      if (plane_off) begin
        high_clamped = ceil_high;
      end else if (high < signed'(28'(ceil_low))) begin
        high_clamped = ceil_min;
      end else if (high > signed'(28'(ceil_high))) begin
        high_clamped = ceil_high;
      end else begin
        high_clamped = high[15:0];
      end
    end

    if (LANES == 2) begin : g_half
      assign load = group_load && (group_phase == 1'(tile / 2));
    end else begin : g_whole
      assign load = group_load;
    end

    tlr_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (load),
      .reset       (rst),
      .test_enable (test_mode),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      held_low  <= discard ? 16'd0 : low_clamped;
      held_high <= discard ? 16'd0 : high_clamped;
    end

    assign grp_tzmin[16*tile +: 16] = held_low;
    assign grp_tzmax[16*tile +: 16] = held_high;
  end

endmodule

// ----------------------------------------------------------------------------
// tlr_tile_test.sv    Edge classification of the tiles of a group
// ----------------------------------------------------------------------------

module tlr_tile_test #(
  parameter int LANES       = 4,
  parameter int GROUP_TILES = (LANES == 8) ? 8 : 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_mode,

  // First stage
  input  logic                     stage_load,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     stage_phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0][33:0]         corner_greatest,
  input  logic [2:0][33:0]         corner_least,
  input  logic [2:0][33:0]         quad_offset,
  input  logic [2:0][17:0]         edge_a,
  input  logic [2:0][19:0]         edge_a3,
  input  logic [2:0][18:0]         edge_b,
  input  logic [7:0]               tile_x,
  input  logic [6:0]               tile_y,
  input  logic [7:0]               box_x0,
  input  logic [7:0]               box_x1,
  input  logic [6:0]               box_y0,
  input  logic [6:0]               box_y1,
  input  logic                     box_empty,

  // Group register
  input  logic                     group_load,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     group_phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     discard,
  output logic [GROUP_TILES-1:0]   grp_outside,
  output logic [GROUP_TILES-1:0]   grp_covered
);


  logic [LANES-1:0][2:0] lane_reached;
  logic [LANES-1:0][2:0] lane_cleared;
  logic [LANES-1:0]      lane_inside;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0]      column;
    logic            row;
    logic [7:0]      tile_column;
    logic [6:0]      tile_row;
    logic [2:0]      reached;
    logic [2:0]      cleared;
    logic            in_box;
    logic            stage_clk;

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

    for (genvar e = 0; e < 3; e++) begin : g_edge
      logic [33:0] column_step;
      logic [33:0] row_step;
      // Only the sign of each sum is used.
      /* verilator lint_off UNUSEDSIGNAL */
      logic [33:0] greatest;
      logic [33:0] least;
      /* verilator lint_on UNUSEDSIGNAL */

      always_comb begin
        case (column)
          2'd0:    column_step = 34'd0;
          2'd1:    column_step = 34'(signed'(edge_a[e])) <<< 7;
          2'd2:    column_step = 34'(signed'(edge_a[e])) <<< 8;
          default: column_step = 34'(signed'(edge_a3[e])) <<< 7;
        endcase
      end

      assign row_step   = row ? (34'(signed'(edge_b[e])) <<< 7) : 34'd0;
      assign greatest   = corner_greatest[e] + quad_offset[e] + column_step + row_step;
      assign least      = corner_least[e] + quad_offset[e] + column_step + row_step;
      assign reached[e] = !greatest[33];
      assign cleared[e] = !least[33];
    end

    assign tile_column = tile_x + 8'(column);
    assign tile_row    = tile_y + 7'(row);
    assign in_box      = !box_empty
                      && (tile_column >= box_x0) && (tile_column <= box_x1)
                      && (tile_row >= box_y0) && (tile_row <= box_y1);

    tlr_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load),
      .reset       (rst),
      .test_enable (test_mode),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      lane_reached[lane] <= reached;
      lane_cleared[lane] <= cleared;
      lane_inside[lane]  <= in_box;
    end
  end

  // ==========================================================================
  // Group register
  // ==========================================================================

  for (genvar tile = 0; tile < GROUP_TILES; tile++) begin : g_tile
    localparam int LANE = tile % LANES;

    logic load;
    logic outside;
    logic group_clk;
    logic held_outside;
    logic held_covered;

    if (LANES == 2) begin : g_half
      assign load = group_load && (group_phase == 1'(tile / 2));
    end else begin : g_whole
      assign load = group_load;
    end

    assign outside = !lane_inside[LANE] || !(&lane_reached[LANE]);

    tlr_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (load),
      .reset       (rst),
      .test_enable (test_mode),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      held_outside <= outside;
      held_covered <= !outside && (&lane_cleared[LANE]) && !discard;
    end

    assign grp_outside[tile] = held_outside;
    assign grp_covered[tile] = held_covered;
  end

endmodule

// ----------------------------------------------------------------------------
// tlr_walker.sv    Box descent, quad emission and the tile pipeline
// ----------------------------------------------------------------------------

module tlr_walker #(
  parameter int LANES       = 4,
  parameter int GROUP_TILES = (LANES == 8) ? 8 : 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode,

  // Records from the queue
  input  logic                        rec_valid,
  input  logic [363:0]                rec_data,
  output logic                        rec_ready,
  output logic                        prim_taken,

  // Configuration
  input  logic [13:0]                 cfg_width_px,
  input  logic [13:0]                 cfg_height_px,
  input  logic [1:0]                  cfg_tiler_id,

  // Clear sequencing
  input  logic                        clear_req,
  output logic                        clear_start,
  input  logic                        clear_busy,
  input  logic                        pipe_empty,

  // Group stream to the table
  output logic                        grp_valid,
  input  logic                        grp_ready,
  output logic [6:0]                  grp_qx,
  output logic [5:0]                  grp_qy,
  output logic [GROUP_TILES-1:0]      grp_outside,
  output logic [GROUP_TILES-1:0]      grp_covered,
  output logic [16*GROUP_TILES-1:0]   grp_tzmin,
  output logic [16*GROUP_TILES-1:0]   grp_tzmax,
  output logic [13:0]                 grp_id,
  output logic [6:0]                  grp_tag,
  output logic                        grp_first,

  output logic                        walker_idle
);

  localparam logic [1:0] SLOT_FREE   = 2'd0;
  localparam logic [1:0] SLOT_READY  = 2'd1;
  localparam logic [1:0] SLOT_ACTIVE = 2'd2;
  localparam logic [1:0] SLOT_LEVEL0 = 2'd3;

  localparam int LEVEL1_DEPTH = 4;
  localparam int CELL_DEPTH   = 2;

  // ==========================================================================
  // Unpack
  // ==========================================================================

  logic              unpacked_valid;
  logic              unpack_load;
  logic              slot_write;
  logic              write_slot;
  logic [1:0]        slot_state [2];

  typedef struct packed {
    logic [2:0][17:0] a;
    logic [2:0][18:0] b;
    logic [2:0][19:0] a3;
    logic [2:0][20:0] b3;
    logic [2:0][20:0] a5;
    logic [2:0][33:0] r1_sum;
    logic [2:0][33:0] r1_carry;
    logic [2:0][33:0] r2_sum;
    logic [2:0][33:0] r2_carry;
    logic [2:0][33:0] lt;
    logic [47:0]      z_root_sum;
    logic [47:0]      z_root_carry;
    logic [34:0]      z_dx;
    logic [36:0]      z_dx3;
    logic [37:0]      z_dx5;
    logic [34:0]      z_dy;
    logic [36:0]      z_dy3;
    logic [47:0]      z_least;
    logic [47:0]      z_greatest;
    logic [15:0]      floor_low;
    logic [15:0]      floor_high;
    logic [15:0]      floor_min;
    logic [16:0]      ceil_low;
    logic [15:0]      ceil_high;
    logic [15:0]      ceil_min;
    logic [7:0]       box_x0;
    logic [7:0]       box_x1;
    logic [6:0]       box_y0;
    logic [6:0]       box_y1;
    logic             box_empty;
    logic             tiler_x;
    logic             tiler_y;
    logic             plane_off;
    logic             discard;
    logic [13:0]      prim_id;
    logic [6:0]       tag;
  } slot_t;

  slot_t             unpack_fields;
  logic [2:0][33:0]  unpack_r0_sum;
  logic [2:0][33:0]  unpack_r0_carry;
  slot_t             slot [2];

  assign slot_write  = unpacked_valid && (slot_state[write_slot] == SLOT_FREE);
  assign rec_ready   = !unpacked_valid || slot_write;
  assign unpack_load = rec_valid && rec_ready;
  assign prim_taken  = unpack_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      unpacked_valid <= 1'b0;
    end else if (unpack_load) begin
      unpacked_valid <= 1'b1;
    end else if (slot_write) begin
      unpacked_valid <= 1'b0;
    end
  end

  tlr_unpack u_unpack (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .load          (unpack_load),
    .record        (rec_data),
    .cfg_width_px  (cfg_width_px),
    .cfg_height_px (cfg_height_px),
    .cfg_tiler_id  (cfg_tiler_id),
    .edge_a        (unpack_fields.a),
    .edge_b        (unpack_fields.b),
    .edge_a3       (unpack_fields.a3),
    .edge_b3       (unpack_fields.b3),
    .edge_a5       (unpack_fields.a5),
    .edge_r0_sum   (unpack_r0_sum),
    .edge_r0_carry (unpack_r0_carry),
    .edge_r1_sum   (unpack_fields.r1_sum),
    .edge_r1_carry (unpack_fields.r1_carry),
    .edge_r2_sum   (unpack_fields.r2_sum),
    .edge_r2_carry (unpack_fields.r2_carry),
    .edge_lt       (unpack_fields.lt),
    .z_root_sum    (unpack_fields.z_root_sum),
    .z_root_carry  (unpack_fields.z_root_carry),
    .z_dx          (unpack_fields.z_dx),
    .z_dx3         (unpack_fields.z_dx3),
    .z_dx5         (unpack_fields.z_dx5),
    .z_dy          (unpack_fields.z_dy),
    .z_dy3         (unpack_fields.z_dy3),
    .z_least       (unpack_fields.z_least),
    .z_greatest    (unpack_fields.z_greatest),
    .floor_low     (unpack_fields.floor_low),
    .floor_high    (unpack_fields.floor_high),
    .floor_min     (unpack_fields.floor_min),
    .ceil_low      (unpack_fields.ceil_low),
    .ceil_high     (unpack_fields.ceil_high),
    .ceil_min      (unpack_fields.ceil_min),
    .box_x0        (unpack_fields.box_x0),
    .box_x1        (unpack_fields.box_x1),
    .box_y0        (unpack_fields.box_y0),
    .box_y1        (unpack_fields.box_y1),
    .box_empty     (unpack_fields.box_empty),
    .tiler_x       (unpack_fields.tiler_x),
    .tiler_y       (unpack_fields.tiler_y),
    .plane_off     (unpack_fields.plane_off),
    .discard       (unpack_fields.discard),
    .prim_id       (unpack_fields.prim_id),
    .tag           (unpack_fields.tag)
  );

  // ==========================================================================
  // Primitive slots
  // ==========================================================================

  logic [1:0]        slot_busy;
  logic [1:0]        slot_first;

  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic  slot_clk;
    slot_t held;

    tlr_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write && (write_slot == 1'(k))),
      .reset       (rst),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held <= unpack_fields;
    end

    assign slot[k] = held;
  end

  // ==========================================================================
  // Shared helpers
  // ==========================================================================

  function automatic logic [33:0] edge_step(input logic [17:0] a,
                                            input logic [19:0] a3,
                                            input logic [1:0]  count,
                                            input int          shift);
    case (count)
      2'd0:    edge_step = 34'd0;
      2'd1:    edge_step = 34'(signed'(a)) <<< shift;
      2'd2:    edge_step = 34'(signed'(a)) <<< (shift + 1);
      default: edge_step = 34'(signed'(a3)) <<< shift;
    endcase
  endfunction

  function automatic logic [33:0] edge_row_step(input logic [18:0] b,
                                                input logic [20:0] b3,
                                                input logic [1:0]  count,
                                                input int          shift);
    case (count)
      2'd0:    edge_row_step = 34'd0;
      2'd1:    edge_row_step = 34'(signed'(b)) <<< shift;
      2'd2:    edge_row_step = 34'(signed'(b)) <<< (shift + 1);
      default: edge_row_step = 34'(signed'(b3)) <<< shift;
    endcase
  endfunction

  function automatic logic [47:0] depth_step(input logic [34:0] d,
                                             input logic [36:0] d3,
                                             input logic [1:0]  count,
                                             input int          shift);
    case (count)
      2'd0:    depth_step = 48'd0;
      2'd1:    depth_step = 48'(signed'(d)) <<< shift;
      2'd2:    depth_step = 48'(signed'(d)) <<< (shift + 1);
      default: depth_step = 48'(signed'(d3)) <<< shift;
    endcase
  endfunction

  function automatic void compress34(input  logic [33:0] x,
                                    input  logic [33:0] y,
                                    input  logic [33:0] z,
                                    output logic [33:0] sum,
                                    output logic [33:0] carry);
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic void compress48(input  logic [47:0] x,
                                    input  logic [47:0] y,
                                    input  logic [47:0] z,
                                    output logic [47:0] sum,
                                    output logic [47:0] carry);
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Overlap of the tile span [first, first + length] with the box
  function automatic logic span_inside(input logic [9:0] first,
                                       input logic [9:0] length,
                                       input logic [7:0] box_first,
                                       input logic [7:0] box_last);
    span_inside = ((first + length) >= 10'(box_first)) && (first <= 10'(box_last));
  endfunction

  function automatic logic [3:0] lowest16(input logic [15:0] mask);
    lowest16 = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (mask[k]) begin
        lowest16 = 4'(k);
      end
    end
  endfunction

  function automatic logic [2:0] lowest8(input logic [7:0] mask);
    lowest8 = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (mask[k]) begin
        lowest8 = 3'(k);
      end
    end
  endfunction

  // ==========================================================================
  // Level 0 after the slot write
  // ==========================================================================

  logic              level0_valid;
  logic              level0_slot;
  logic              level0_clk;
  logic [2:0][33:0]  level0_sum;
  logic [2:0][33:0]  level0_carry;
  logic [15:0]       level0_accept;
  logic [15:0]       slot_mask [2];

  logic [3:0][2:0][33:0] level0_columns;
  logic [3:0][2:0][33:0] level0_rows;
  logic [3:0]            level0_column_inside;
  logic [3:0]            level0_row_inside;

  // The level 0 corner is needed only once, in the cycle after the slot
  // write, so it is held outside the slots.
  tlr_clock_gate u_level0_gate (
    .clk         (clk),
    .enable      (slot_write),
    .reset       (rst),
    .test_enable (test_mode),
    .gated_clk   (level0_clk)
  );

  always_ff @(posedge level0_clk) begin
    level0_sum   <= unpack_r0_sum;
    level0_carry <= unpack_r0_carry;
    level0_slot  <= write_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      level0_valid <= 1'b0;
    end else begin
      level0_valid <= slot_write;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_level0
    for (genvar e = 0; e < 3; e++) begin : g_edge
      assign level0_columns[n][e] = edge_step(slot[level0_slot].a[e], slot[level0_slot].a3[e], 2'(n), 13);
      assign level0_rows[n][e]    = edge_row_step(slot[level0_slot].b[e], slot[level0_slot].b3[e], 2'(n), 12);
    end

    assign level0_column_inside[n] = !slot[level0_slot].box_empty
                                  && span_inside(10'(64 * n) + {7'd0, slot[level0_slot].tiler_x, 2'd0}, 10'd59,
                                                 slot[level0_slot].box_x0, slot[level0_slot].box_x1);
    assign level0_row_inside[n]    = span_inside(10'(32 * n) + {7'd0, slot[level0_slot].tiler_y, 2'd0}, 10'd27,
                                                 {1'b0, slot[level0_slot].box_y0}, {1'b0, slot[level0_slot].box_y1});
  end

  tlr_coarse_test #(
    .COLUMNS (4),
    .ROWS    (4)
  ) u_level0 (
    .base_sum      (level0_sum),
    .base_carry    (level0_carry),
    .column_offset (level0_columns),
    .row_offset    (level0_rows),
    .column_inside (level0_column_inside),
    .row_inside    (level0_row_inside),
    .accept        (level0_accept)
  );

  // ==========================================================================
  // Level 1 select
  // ==========================================================================

  logic              walk_slot;
  logic              walk_open;
  logic              walk_done;
  logic [15:0]       walk_mask;
  logic              clear_hold;
  logic              level1_fire;
  logic [3:0]        level1_pick;
  logic              level1_valid;
  logic [1:0]        level1_i;
  logic [1:0]        level1_j;
  logic              level1_slot;
  logic [15:0]       level1_accept;
  logic [2:0]        fifo1_count;
  logic              level1_clk;

  logic [2:0][33:0]      level1_next_sum;
  logic [2:0][33:0]      level1_next_carry;
  logic [2:0][33:0]      level1_sum;
  logic [2:0][33:0]      level1_carry;
  logic [3:0][2:0][33:0] level1_columns;
  logic [3:0][2:0][33:0] level1_rows;
  logic [3:0]            level1_column_inside;
  logic [3:0]            level1_row_inside;

  // Slots are descended in the order they were written. A ready slot opens
  // unless a clear is pending, and an active one runs to its end.
  assign walk_mask   = slot_mask[walk_slot];
  assign walk_open   = ((slot_state[walk_slot] == SLOT_ACTIVE) && (walk_mask != 16'd0))
                    || ((slot_state[walk_slot] == SLOT_READY) && !clear_hold);
  assign level1_fire = walk_open && (walk_mask != 16'd0)
                    && ((fifo1_count + 3'(level1_valid)) < 3'(LEVEL1_DEPTH));
  assign level1_pick = lowest16(walk_mask);
  assign walk_done   = walk_open && ((walk_mask == 16'd0)
                    || (level1_fire && ((walk_mask & ~(16'd1 << level1_pick)) == 16'd0)));

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (rst) begin
        slot_mask[k] <= 16'd0;
      end else if (level0_valid && (level0_slot == 1'(k))) begin
        slot_mask[k] <= level0_accept;
      end else if (level1_fire && (walk_slot == 1'(k))) begin
        slot_mask[k][level1_pick] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      level1_valid <= 1'b0;
    end else begin
      level1_valid <= level1_fire;
    end
  end

  // Corner of the picked cell, kept in carry-save form
  for (genvar e = 0; e < 3; e++) begin : g_level1_base
    logic [33:0] partial_sum;
    logic [33:0] partial_carry;

    always_comb begin
      compress34(slot[walk_slot].r1_sum[e], slot[walk_slot].r1_carry[e],
                 edge_step(slot[walk_slot].a[e], slot[walk_slot].a3[e], level1_pick[1:0], 13),
                 partial_sum, partial_carry);
      compress34(partial_sum, partial_carry,
                 edge_row_step(slot[walk_slot].b[e], slot[walk_slot].b3[e], level1_pick[3:2], 12),
                 level1_next_sum[e], level1_next_carry[e]);
    end
  end

  tlr_clock_gate u_level1_gate (
    .clk         (clk),
    .enable      (level1_fire),
    .reset       (rst),
    .test_enable (test_mode),
    .gated_clk   (level1_clk)
  );

  always_ff @(posedge level1_clk) begin
    level1_i     <= level1_pick[1:0];
    level1_j     <= level1_pick[3:2];
    level1_slot  <= walk_slot;
    level1_sum   <= level1_next_sum;
    level1_carry <= level1_next_carry;
  end

  // ==========================================================================
  // Level 1 test
  // ==========================================================================

  for (genvar n = 0; n < 4; n++) begin : g_level1
    for (genvar e = 0; e < 3; e++) begin : g_edge
      assign level1_columns[n][e] = edge_step(slot[level1_slot].a[e], slot[level1_slot].a3[e], 2'(n), 11);
      assign level1_rows[n][e]    = edge_row_step(slot[level1_slot].b[e], slot[level1_slot].b3[e], 2'(n), 10);
    end

    assign level1_column_inside[n] = span_inside({2'd0, level1_i, 6'd0} + 10'(16 * n) + {7'd0, slot[level1_slot].tiler_x, 2'd0},
                                                 10'd11, slot[level1_slot].box_x0, slot[level1_slot].box_x1);
    assign level1_row_inside[n]    = span_inside({3'd0, level1_j, 5'd0} + 10'(8 * n) + {7'd0, slot[level1_slot].tiler_y, 2'd0},
                                                 10'd3, {1'b0, slot[level1_slot].box_y0}, {1'b0, slot[level1_slot].box_y1});
  end

  tlr_coarse_test #(
    .COLUMNS (4),
    .ROWS    (4)
  ) u_level1 (
    .base_sum      (level1_sum),
    .base_carry    (level1_carry),
    .column_offset (level1_columns),
    .row_offset    (level1_rows),
    .column_inside (level1_column_inside),
    .row_inside    (level1_row_inside),
    .accept        (level1_accept)
  );

  // ==========================================================================
  // Level 1 results
  // ==========================================================================

  logic [15:0]       fifo1_mask [LEVEL1_DEPTH];
  logic [1:0]        fifo1_i [LEVEL1_DEPTH];
  logic [1:0]        fifo1_j [LEVEL1_DEPTH];
  logic              fifo1_slot [LEVEL1_DEPTH];
  logic [1:0]        fifo1_read;
  logic [1:0]        fifo1_write;
  logic              fifo1_push;
  logic              fifo1_pop;
  logic [15:0]       fifo1_head;
  logic [1:0]        fifo1_head_i;
  logic [1:0]        fifo1_head_j;
  logic              fifo1_head_slot;

  logic              level2_fire;
  logic [3:0]        level2_pick;
  logic [2:0]        cell_count;
  logic              cell_room;
  logic              level2_valid;

  assign fifo1_push      = level1_valid && (level1_accept != 16'd0);
  assign fifo1_head      = fifo1_mask[fifo1_read];
  assign fifo1_head_i    = fifo1_i[fifo1_read];
  assign fifo1_head_j    = fifo1_j[fifo1_read];
  assign fifo1_head_slot = fifo1_slot[fifo1_read];
  assign cell_room       = (cell_count + 3'(level2_valid)) < 3'(CELL_DEPTH);
  assign level2_fire     = (fifo1_count != 3'd0) && cell_room;
  assign level2_pick     = lowest16(fifo1_head);
  assign fifo1_pop       = level2_fire && ((fifo1_head & ~(16'd1 << level2_pick)) == 16'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo1_read  <= 2'd0;
      fifo1_write <= 2'd0;
      fifo1_count <= 3'd0;
    end else begin
      fifo1_read  <= fifo1_read + 2'(fifo1_pop);
      fifo1_write <= fifo1_write + 2'(fifo1_push);
      fifo1_count <= fifo1_count + 3'(fifo1_push) - 3'(fifo1_pop);
    end
  end

  // The entry at the write pointer is always free when a level 1 result
  // arrives, because the level 1 select fires only with room for it. The
  // entry is written before the result is known to be non-empty, and only
  // the pointer waits for that.
  always_ff @(posedge clk) begin
    if (level1_valid) begin
      fifo1_mask[fifo1_write] <= level1_accept;
      fifo1_i[fifo1_write]    <= level1_i;
      fifo1_j[fifo1_write]    <= level1_j;
      fifo1_slot[fifo1_write] <= level1_slot;
    end
    if (level2_fire) begin
      fifo1_mask[fifo1_read][level2_pick] <= 1'b0;
    end
  end

  // ==========================================================================
  // Level 2 select
  // ==========================================================================

  logic [1:0]        level2_i1;
  logic [1:0]        level2_j1;
  logic [1:0]        level2_i2;
  logic [1:0]        level2_j2;
  logic              level2_slot;
  logic              level2_clk;
  logic [7:0]        level2_groups;
  logic [4:0]        level2_cell_x;
  logic [3:0]        level2_cell_y;

  logic [2:0][33:0]  level2_early_sum;
  logic [2:0][33:0]  level2_early_carry;
  logic [2:0][33:0]  level2_late_sum;
  logic [2:0][33:0]  level2_late_carry;
  logic [2:0][33:0]  level2_next_sum;
  logic [2:0][33:0]  level2_next_carry;
  logic [2:0][33:0]  level2_near_next;
  logic [2:0][33:0]  level2_far_next_sum;
  logic [2:0][33:0]  level2_far_next_carry;
  logic [2:0][33:0]  level2_far_next;
  logic [2:0][33:0]  level2_near;
  logic [2:0][33:0]  level2_far;
  logic [2:0][17:0]  level2_a;
  logic [2:0][19:0]  level2_a3;
  logic [2:0][18:0]  level2_b;
  logic [2:0][20:0]  level2_b3;
  logic [47:0]       depth_partial_sum;
  logic [47:0]       depth_partial_carry;
  logic [47:0]       depth_early_sum;
  logic [47:0]       depth_early_carry;
  logic [47:0]       depth_late_sum;
  logic [47:0]       depth_late_carry;
  logic [47:0]       depth_next_sum;
  logic [47:0]       depth_next_carry;
  logic [47:0]       level2_depth_sum;
  logic [47:0]       level2_depth_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      level2_valid <= 1'b0;
    end else begin
      level2_valid <= level2_fire;
    end
  end

  // The head's cell index arrives early and the pick late, so the pick's
  // steps join the carry-save sum last.
  for (genvar e = 0; e < 3; e++) begin : g_level2_base
    logic [33:0] partial_sum;
    logic [33:0] partial_carry;

    always_comb begin
      compress34(slot[fifo1_head_slot].r2_sum[e], slot[fifo1_head_slot].r2_carry[e],
                 edge_step(slot[fifo1_head_slot].a[e], slot[fifo1_head_slot].a3[e], fifo1_head_i, 13),
                 partial_sum, partial_carry);
      compress34(partial_sum, partial_carry,
                 edge_row_step(slot[fifo1_head_slot].b[e], slot[fifo1_head_slot].b3[e], fifo1_head_j, 12),
                 level2_early_sum[e], level2_early_carry[e]);
      compress34(level2_early_sum[e],
                 edge_step(slot[fifo1_head_slot].a[e], slot[fifo1_head_slot].a3[e], level2_pick[1:0], 11),
                 edge_row_step(slot[fifo1_head_slot].b[e], slot[fifo1_head_slot].b3[e], level2_pick[3:2], 10),
                 level2_late_sum[e], level2_late_carry[e]);
      compress34(level2_late_sum[e], level2_late_carry[e], level2_early_carry[e],
                 level2_next_sum[e], level2_next_carry[e]);
      compress34(level2_next_sum[e], level2_next_carry[e],
                 34'(signed'(slot[fifo1_head_slot].a[e])) <<< 10,
                 level2_far_next_sum[e], level2_far_next_carry[e]);
    end

    // Both corners are resolved here, so that each sum of the test has
    // three terms.
    assign level2_near_next[e] = level2_next_sum[e] + level2_next_carry[e];
    assign level2_far_next[e]  = level2_far_next_sum[e] + level2_far_next_carry[e];
  end

  always_comb begin
    compress48(slot[fifo1_head_slot].z_root_sum, slot[fifo1_head_slot].z_root_carry,
               depth_step(slot[fifo1_head_slot].z_dx, slot[fifo1_head_slot].z_dx3, fifo1_head_i, 11),
               depth_partial_sum, depth_partial_carry);
    compress48(depth_partial_sum, depth_partial_carry,
               depth_step(slot[fifo1_head_slot].z_dy, slot[fifo1_head_slot].z_dy3, fifo1_head_j, 10),
               depth_early_sum, depth_early_carry);
    compress48(depth_early_sum,
               depth_step(slot[fifo1_head_slot].z_dx, slot[fifo1_head_slot].z_dx3, level2_pick[1:0], 9),
               depth_step(slot[fifo1_head_slot].z_dy, slot[fifo1_head_slot].z_dy3, level2_pick[3:2], 8),
               depth_late_sum, depth_late_carry);
    compress48(depth_late_sum, depth_late_carry, depth_early_carry,
               depth_next_sum, depth_next_carry);
  end

  tlr_clock_gate u_level2_gate (
    .clk         (clk),
    .enable      (level2_fire),
    .reset       (rst),
    .test_enable (test_mode),
    .gated_clk   (level2_clk)
  );

  always_ff @(posedge level2_clk) begin
    level2_i1          <= fifo1_head_i;
    level2_j1          <= fifo1_head_j;
    level2_i2          <= level2_pick[1:0];
    level2_j2          <= level2_pick[3:2];
    level2_slot        <= fifo1_head_slot;
    level2_near        <= level2_near_next;
    level2_far         <= level2_far_next;
    // The edge steps are held here, away from the slot select, which would
    // otherwise fan out to every sum of the test.
    level2_a           <= slot[fifo1_head_slot].a;
    level2_a3          <= slot[fifo1_head_slot].a3;
    level2_b           <= slot[fifo1_head_slot].b;
    level2_b3          <= slot[fifo1_head_slot].b3;
    level2_depth_sum   <= depth_next_sum;
    level2_depth_carry <= depth_next_carry;
  end

  // ==========================================================================
  // Level 2 test
  // ==========================================================================

  logic [2:0][33:0] level2_origin;
  logic [47:0]      level2_depth;
  logic [1:0][3:0]  level2_row_accept;
  logic [1:0][7:0]  level2_column_accept;

  assign level2_cell_x = {level2_i1, 3'd0} + {2'd0, level2_i2, 1'b0};
  assign level2_cell_y = {level2_j1, 2'd0} + {2'd0, level2_j2};

  assign level2_origin = level2_near;

  assign level2_depth = level2_depth_sum + level2_depth_carry;

  // Each super-tile is tested as four tile rows and as the tile columns of
  // each half. A quad needs both a row and a column of its own, so a sliver
  // that runs between the tile sample rectangles is rejected here. The
  // half-column lies inside the quad, so no quad is accepted that the test of
  // its whole extent would reject.
  for (genvar s = 0; s < 2; s++) begin : g_level2_side
    logic [2:0][33:0]      base;
    logic [0:0][2:0][33:0] row_columns;
    logic [3:0][2:0][33:0] row_rows;
    logic [3:0][2:0][33:0] column_columns;
    logic [1:0][2:0][33:0] column_rows;
    logic [9:0]            first_column;
    logic [9:0]            first_row;
    logic [0:0]            row_columns_inside;
    logic [3:0]            row_rows_inside;
    logic [3:0]            column_columns_inside;
    logic [1:0]            column_rows_inside;

    if (s == 0) begin : g_near
      assign base = level2_near;
    end else begin : g_far
      assign base = level2_far;
    end

    for (genvar e = 0; e < 3; e++) begin : g_edge
      logic a_positive;
      logic b_positive;

      assign a_positive = !level2_a[e][17];
      assign b_positive = !level2_b[e][18];

      assign row_columns[0][e] = a_positive ? (34'(signed'(level2_a3[e])) <<< 7) : 34'd0;

      for (genvar n = 0; n < 4; n++) begin : g_step
        assign row_rows[n][e]       = edge_row_step(level2_b[e], level2_b3[e], 2'(n), 7);
        assign column_columns[n][e] = edge_step(level2_a[e], level2_a3[e], 2'(n), 7);
      end

      assign column_rows[0][e] = b_positive ? (34'(signed'(level2_b[e])) <<< 7) : 34'd0;
      assign column_rows[1][e] = b_positive ? (34'(signed'(level2_b3[e])) <<< 7) : (34'(signed'(level2_b[e])) <<< 8);
    end

    assign first_column = {2'd0, level2_cell_x + 5'(s), 3'd0} + {7'd0, slot[level2_slot].tiler_x, 2'd0};
    assign first_row    = {3'd0, level2_cell_y, 3'd0} + {7'd0, slot[level2_slot].tiler_y, 2'd0};

    assign row_columns_inside[0] = span_inside(first_column, 10'd3, slot[level2_slot].box_x0, slot[level2_slot].box_x1);

    for (genvar n = 0; n < 2; n++) begin : g_half_inside
      assign column_rows_inside[n] = span_inside(first_row + 10'(2 * n), 10'd1,
                                                 {1'b0, slot[level2_slot].box_y0}, {1'b0, slot[level2_slot].box_y1});
    end

    for (genvar n = 0; n < 4; n++) begin : g_inside
      assign row_rows_inside[n]       = span_inside(first_row + 10'(n), 10'd0,
                                                    {1'b0, slot[level2_slot].box_y0}, {1'b0, slot[level2_slot].box_y1});
      assign column_columns_inside[n] = span_inside(first_column + 10'(n), 10'd0,
                                                    slot[level2_slot].box_x0, slot[level2_slot].box_x1);
    end

    tlr_coarse_test #(
      .COLUMNS (1),
      .ROWS    (4)
    ) u_rows (
      .base_sum      (base),
      .base_carry    ('0),
      .column_offset (row_columns),
      .row_offset    (row_rows),
      .column_inside (row_columns_inside),
      .row_inside    (row_rows_inside),
      .accept        (level2_row_accept[s])
    );

    tlr_coarse_test #(
      .COLUMNS (4),
      .ROWS    (2)
    ) u_columns (
      .base_sum      (base),
      .base_carry    ('0),
      .column_offset (column_columns),
      .row_offset    (column_rows),
      .column_inside (column_columns_inside),
      .row_inside    (column_rows_inside),
      .accept        (level2_column_accept[s])
    );
  end

  // Groups in super-tile, then quad order, paired at eight lanes
  for (genvar s = 0; s < 2; s++) begin : g_group
    for (genvar q = 0; q < 4; q++) begin : g_quad
      localparam int HALF   = q >> 1;
      localparam int COLUMN = 2 * (q & 1);

      logic row_hit;
      logic column_hit;

      assign row_hit = level2_row_accept[s][2*HALF] || level2_row_accept[s][2*HALF+1];

      if (LANES == 8) begin : g_pair
        assign column_hit = |level2_column_accept[s][4*HALF +: 4];
        if ((q & 1) == 0) begin : g_first
          assign level2_groups[s*4+q] = row_hit && column_hit;
        end else begin : g_second
          assign level2_groups[s*4+q] = 1'b0;
        end
      end else begin : g_single
        assign column_hit = level2_column_accept[s][4*HALF+COLUMN] || level2_column_accept[s][4*HALF+COLUMN+1];
        assign level2_groups[s*4+q] = row_hit && column_hit;
      end
    end
  end

  // ==========================================================================
  // Cells awaiting emission
  // ==========================================================================

  logic [7:0]        cell_mask [CELL_DEPTH];
  logic              cell_first [CELL_DEPTH];
  logic [2:0][33:0]  cell_origin [CELL_DEPTH];
  logic [47:0]       cell_depth [CELL_DEPTH];
  logic [4:0]        cell_x [CELL_DEPTH];
  logic [3:0]        cell_y [CELL_DEPTH];
  logic              cell_slot [CELL_DEPTH];
  logic              cell_read;
  logic              cell_write;
  logic              cell_push;
  logic              cell_pop;
  logic [7:0]        cell_head;
  logic              quad_fire;
  logic [2:0]        quad_pick;
  logic              quad_ready;

  logic [2:0]        count_kept;
  logic [2:0]        count_pushed;

  // The push is known last in the cycle, so it only selects between counts.
  assign cell_push    = level2_valid && (level2_groups != 8'd0);
  assign count_kept   = cell_count - 3'(cell_pop);
  assign count_pushed = cell_count + 3'd1 - 3'(cell_pop);
  assign cell_head = cell_mask[cell_read];
  assign quad_fire = (cell_count != 3'd0) && quad_ready;
  assign quad_pick = lowest8(cell_head);
  assign cell_pop  = quad_fire && ((cell_head & ~(8'd1 << quad_pick)) == 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_read  <= 1'b0;
      cell_write <= 1'b0;
      cell_count <= 3'd0;
      slot_first <= 2'b00;
    end else begin
      cell_read  <= cell_read ^ cell_pop;
      cell_write <= cell_write ^ cell_push;
      cell_count <= cell_push ? count_pushed : count_kept;
      if (slot_write) begin
        slot_first[write_slot] <= 1'b1;
      end
      if (cell_push) begin
        slot_first[level2_slot] <= 1'b0;
      end
    end
  end

  // The entry at the write pointer is always free when a level 2 result
  // arrives, so it is written before the result is known to be non-empty.
  always_ff @(posedge clk) begin
    if (level2_valid) begin
      cell_mask[cell_write]  <= level2_groups;
      cell_first[cell_write] <= slot_first[level2_slot];
    end
    if (quad_fire) begin
      cell_mask[cell_read][quad_pick] <= 1'b0;
      cell_first[cell_read]           <= 1'b0;
    end
  end

  for (genvar n = 0; n < CELL_DEPTH; n++) begin : g_cell
    logic             cell_clk;
    logic [2:0][33:0] origin;
    logic [47:0]      depth;
    logic [4:0]       x;
    logic [3:0]       y;
    logic             slot_index;

    tlr_clock_gate u_cell_gate (
      .clk         (clk),
      .enable      (level2_valid && (cell_write == 1'(n))),
      .reset       (rst),
      .test_enable (test_mode),
      .gated_clk   (cell_clk)
    );

    always_ff @(posedge cell_clk) begin
      origin     <= level2_origin;
      depth      <= level2_depth;
      x          <= level2_cell_x;
      y          <= level2_cell_y;
      slot_index <= level2_slot;
    end

    assign cell_origin[n] = origin;
    assign cell_depth[n]  = depth;
    assign cell_x[n]      = x;
    assign cell_y[n]      = y;
    assign cell_slot[n]   = slot_index;
  end

  // ==========================================================================
  // Quad register
  // ==========================================================================

  logic              quad_valid;
  logic              quad_phase;
  logic              quad_consume;
  logic [2:0]        quad_index;
  logic [2:0][33:0]  quad_greatest;
  logic [2:0][33:0]  quad_least;
  logic [2:0][33:0]  quad_offset;
  logic [47:0]       quad_depth_least;
  logic [47:0]       quad_depth_greatest;
  logic [47:0]       quad_depth_offset;
  logic [4:0]        quad_cell_x;
  logic [3:0]        quad_cell_y;
  logic              quad_slot;
  logic              quad_edge_slot;
  logic              quad_first;
  logic              quad_clk;
  logic [6:0]        quad_qx;
  logic [5:0]        quad_qy;
  logic              head_slot;

  logic [2:0][33:0]  head_greatest;
  logic [2:0][33:0]  head_least;
  logic [47:0]       head_depth_least;
  logic [47:0]       head_depth_greatest;
  logic [2:0][33:0]  pick_offset;
  logic [47:0]       pick_depth_column;
  logic [47:0]       pick_depth_row;
  logic [47:0]       pick_depth_offset;

  assign quad_ready = !quad_valid || quad_consume;
  assign head_slot  = cell_slot[cell_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_valid <= 1'b0;
    end else if (quad_fire) begin
      quad_valid <= 1'b1;
    end else if (quad_consume) begin
      quad_valid <= 1'b0;
    end
  end

  // Corners of the cell's first tile
  for (genvar e = 0; e < 3; e++) begin : g_head_corner
    assign head_greatest[e] = cell_origin[cell_read][e];
    assign head_least[e]    = cell_origin[cell_read][e] + slot[head_slot].lt[e];
  end

  assign head_depth_least    = cell_depth[cell_read] + slot[head_slot].z_least;
  assign head_depth_greatest = cell_depth[cell_read] + slot[head_slot].z_greatest;

  // Offset of the picked quad inside the cell
  for (genvar e = 0; e < 3; e++) begin : g_pick_offset
    logic [33:0] column;
    logic [33:0] row;

    always_comb begin
      case ({quad_pick[2], quad_pick[0]})
        2'd0:    column = 34'd0;
        2'd1:    column = 34'(signed'(slot[head_slot].a[e])) <<< 8;
        2'd2:    column = 34'(signed'(slot[head_slot].a[e])) <<< 10;
        default: column = 34'(signed'(slot[head_slot].a5[e])) <<< 8;
      endcase
    end

    assign row            = quad_pick[1] ? (34'(signed'(slot[head_slot].b[e])) <<< 8) : 34'd0;
    assign pick_offset[e] = column + row;
  end

  always_comb begin
    case ({quad_pick[2], quad_pick[0]})
      2'd0:    pick_depth_column = 48'd0;
      2'd1:    pick_depth_column = 48'(signed'(slot[head_slot].z_dx)) <<< 6;
      2'd2:    pick_depth_column = 48'(signed'(slot[head_slot].z_dx)) <<< 8;
      default: pick_depth_column = 48'(signed'(slot[head_slot].z_dx5)) <<< 6;
    endcase
  end

  assign pick_depth_row    = quad_pick[1] ? (48'(signed'(slot[head_slot].z_dy)) <<< 6) : 48'd0;
  assign pick_depth_offset = pick_depth_column + pick_depth_row;

  tlr_clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (quad_fire),
    .reset       (rst),
    .test_enable (test_mode),
    .gated_clk   (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    quad_index          <= quad_pick;
    quad_greatest       <= head_greatest;
    quad_least          <= head_least;
    quad_offset         <= pick_offset;
    quad_depth_least    <= head_depth_least;
    quad_depth_greatest <= head_depth_greatest;
    quad_depth_offset   <= pick_depth_offset;
    quad_cell_x         <= cell_x[cell_read];
    quad_cell_y         <= cell_y[cell_read];
    quad_slot           <= head_slot;
    // A copy of the slot number selects the tile tester's edge steps, which
    // halves the fanout of each select.
    quad_edge_slot      <= head_slot;
    quad_first          <= cell_first[cell_read];
  end

  // Global quad column 4*(x + s) + 2*t0 + qc, row 4*y + 2*t1 + qr
  assign quad_qx = {quad_cell_x + 5'(quad_index[2]), 2'd0} + {5'd0, slot[quad_slot].tiler_x, 1'b0} + 7'(quad_index[0]);
  assign quad_qy = {quad_cell_y, 2'd0} + {4'd0, slot[quad_slot].tiler_y, 1'b0} + 6'(quad_index[1]);

  // ==========================================================================
  // Tile pipeline
  // ==========================================================================

  logic              stage_valid;
  logic              stage_phase;
  logic [6:0]        stage_qx;
  logic [5:0]        stage_qy;
  logic              stage_slot;
  logic              stage_first;
  logic              stage_advance;
  logic              stage_load;
  logic              group_advance;
  logic              group_load;
  logic              group_complete;

  assign group_advance  = !grp_valid || grp_ready;
  assign stage_advance  = !stage_valid || group_advance;
  assign stage_load     = quad_valid && stage_advance;
  assign group_load     = stage_valid && group_advance;
  assign group_complete = (LANES != 2) || stage_phase;
  assign quad_consume   = stage_load && ((LANES != 2) || quad_phase);

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_phase <= 1'b0;
    end else if (stage_load && (LANES == 2)) begin
      quad_phase <= !quad_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (stage_advance) begin
      stage_valid <= quad_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_phase <= quad_phase;
      stage_qx    <= quad_qx;
      stage_qy    <= quad_qy;
      stage_slot  <= quad_slot;
      stage_first <= quad_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grp_valid <= 1'b0;
    end else if (group_advance) begin
      grp_valid <= stage_valid && group_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (group_load) begin
      grp_qx    <= stage_qx;
      grp_qy    <= stage_qy;
      grp_id    <= slot[stage_slot].prim_id;
      grp_tag   <= slot[stage_slot].tag;
      grp_first <= stage_first;
    end
  end

  tlr_tile_test #(
    .LANES (LANES)
  ) u_tile_test (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .stage_load      (stage_load),
    .stage_phase     (quad_phase),
    .corner_greatest (quad_greatest),
    .corner_least    (quad_least),
    .quad_offset     (quad_offset),
    .edge_a          (slot[quad_edge_slot].a),
    .edge_a3         (slot[quad_edge_slot].a3),
    .edge_b          (slot[quad_edge_slot].b),
    .tile_x          ({quad_qx, 1'b0}),
    .tile_y          ({quad_qy, 1'b0}),
    .box_x0          (slot[quad_slot].box_x0),
    .box_x1          (slot[quad_slot].box_x1),
    .box_y0          (slot[quad_slot].box_y0),
    .box_y1          (slot[quad_slot].box_y1),
    .box_empty       (slot[quad_slot].box_empty),
    .group_load      (group_load),
    .group_phase     (stage_phase),
    .discard         (slot[stage_slot].discard),
    .grp_outside     (grp_outside),
    .grp_covered     (grp_covered)
  );

  tlr_depth_range #(
    .LANES (LANES)
  ) u_depth_range (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .stage_load      (stage_load),
    .stage_phase     (quad_phase),
    .corner_least    (quad_depth_least),
    .corner_greatest (quad_depth_greatest),
    .quad_offset     (quad_depth_offset),
    .z_dx            (slot[quad_slot].z_dx),
    .z_dx3           (slot[quad_slot].z_dx3),
    .z_dy            (slot[quad_slot].z_dy),
    .group_load      (group_load),
    .group_phase     (stage_phase),
    .floor_low       (slot[stage_slot].floor_low),
    .floor_high      (slot[stage_slot].floor_high),
    .floor_min       (slot[stage_slot].floor_min),
    .ceil_low        (slot[stage_slot].ceil_low),
    .ceil_high       (slot[stage_slot].ceil_high),
    .ceil_min        (slot[stage_slot].ceil_min),
    .plane_off       (slot[stage_slot].plane_off),
    .discard         (slot[stage_slot].discard),
    .grp_tzmin       (grp_tzmin),
    .grp_tzmax       (grp_tzmax)
  );

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic [LEVEL1_DEPTH-1:0] fifo1_held;
  logic [CELL_DEPTH-1:0]   cell_held;

  for (genvar n = 0; n < LEVEL1_DEPTH; n++) begin : g_fifo1_held
    logic [1:0] distance;

    assign distance      = 2'(n) - fifo1_read;
    assign fifo1_held[n] = {1'b0, distance} < fifo1_count;
  end

  for (genvar n = 0; n < CELL_DEPTH; n++) begin : g_cell_held
    logic distance;

    assign distance     = 1'(n) ^ cell_read;
    assign cell_held[n] = {2'b00, distance} < cell_count;
  end

  for (genvar k = 0; k < 2; k++) begin : g_slot_busy
    logic [LEVEL1_DEPTH-1:0] in_fifo1;
    logic [CELL_DEPTH-1:0]   in_cells;

    for (genvar n = 0; n < LEVEL1_DEPTH; n++) begin : g_fifo1
      assign in_fifo1[n] = fifo1_held[n] && (fifo1_slot[n] == 1'(k));
    end

    for (genvar n = 0; n < CELL_DEPTH; n++) begin : g_cells
      assign in_cells[n] = cell_held[n] && (cell_slot[n] == 1'(k));
    end

    assign slot_busy[k] = (slot_mask[k] != 16'd0)
                       || (level1_valid && (level1_slot == 1'(k)))
                       || (|in_fifo1)
                       || (level2_valid && (level2_slot == 1'(k)))
                       || (|in_cells)
                       || (quad_valid && (quad_slot == 1'(k)))
                       || (stage_valid && (stage_slot == 1'(k)));
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (rst) begin
        slot_state[k] <= SLOT_FREE;
      end else if (slot_write && (write_slot == 1'(k))) begin
        slot_state[k] <= SLOT_LEVEL0;
      end else if (level0_valid && (level0_slot == 1'(k))) begin
        slot_state[k] <= SLOT_READY;
      end else if (walk_open && (walk_slot == 1'(k))) begin
        slot_state[k] <= SLOT_ACTIVE;
      end else if ((slot_state[k] == SLOT_ACTIVE) && !slot_busy[k]) begin
        slot_state[k] <= SLOT_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      walk_slot  <= 1'b0;
    end else begin
      write_slot <= write_slot ^ slot_write;
      walk_slot  <= walk_slot ^ walk_done;
    end
  end

  // ==========================================================================
  // Clear sequencing
  // ==========================================================================

  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_DRAIN,
    CLEAR_WAIT
  } clear_state_t;

  clear_state_t clear_state;
  logic         descent_empty;

  assign descent_empty = !((slot_state[0] == SLOT_ACTIVE) && (slot_mask[0] != 16'd0))
                      && !((slot_state[1] == SLOT_ACTIVE) && (slot_mask[1] != 16'd0))
                      && !level1_valid && (fifo1_count == 3'd0)
                      && !level2_valid && (cell_count == 3'd0) && !quad_valid
                      && !stage_valid && !grp_valid;
  assign clear_hold    = (clear_state != CLEAR_IDLE) || clear_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_state <= CLEAR_IDLE;
      clear_start <= 1'b0;
    end else begin
      clear_start <= 1'b0;
      case (clear_state)
        CLEAR_IDLE: begin
          if (clear_req) begin
            clear_state <= CLEAR_DRAIN;
          end
        end
        CLEAR_DRAIN: begin
          if (descent_empty && pipe_empty) begin
            clear_state <= CLEAR_WAIT;
            clear_start <= 1'b1;
          end
        end
        default: begin
          if (!clear_busy && !clear_req && !clear_start) begin
            clear_state <= CLEAR_IDLE;
          end
        end
      endcase
    end
  end

  assign walker_idle = !unpacked_valid && descent_empty
                    && (slot_state[0] == SLOT_FREE) && (slot_state[1] == SLOT_FREE);

endmodule

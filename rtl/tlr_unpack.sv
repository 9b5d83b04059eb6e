// ----------------------------------------------------------------------------
// tlr_unpack.sv    Record unpack, clipping and per-primitive constants
// ----------------------------------------------------------------------------

module tlr_unpack (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,

  // Record intake
  input  logic                load,
  input  logic [363:0]        record,
  input  logic [13:0]         cfg_width_px,
  input  logic [13:0]         cfg_height_px,
  input  logic [1:0]          cfg_tiler_id,

  // Edge constants
  output logic [2:0][17:0]    edge_a,
  output logic [2:0][18:0]    edge_b,
  output logic [2:0][19:0]    edge_a3,
  output logic [2:0][20:0]    edge_b3,
  output logic [2:0][20:0]    edge_a5,
  output logic [2:0][33:0]    edge_r0_sum,
  output logic [2:0][33:0]    edge_r0_carry,
  output logic [2:0][33:0]    edge_r1_sum,
  output logic [2:0][33:0]    edge_r1_carry,
  output logic [2:0][33:0]    edge_r2_sum,
  output logic [2:0][33:0]    edge_r2_carry,
  output logic [2:0][33:0]    edge_lt,

  // Depth constants
  output logic [47:0]         z_root_sum,
  output logic [47:0]         z_root_carry,
  output logic [34:0]         z_dx,
  output logic [36:0]         z_dx3,
  output logic [37:0]         z_dx5,
  output logic [34:0]         z_dy,
  output logic [36:0]         z_dy3,
  output logic [47:0]         z_least,
  output logic [47:0]         z_greatest,
  output logic [15:0]         floor_low,
  output logic [15:0]         floor_high,
  output logic [15:0]         floor_min,
  output logic [16:0]         ceil_low,
  output logic [15:0]         ceil_high,
  output logic [15:0]         ceil_min,

  // Box, tiler and flags
  output logic [7:0]          box_x0,
  output logic [7:0]          box_x1,
  output logic [6:0]          box_y0,
  output logic [6:0]          box_y1,
  output logic                box_empty,
  output logic                tiler_x,
  output logic                tiler_y,
  output logic                plane_off,
  output logic                discard,
  output logic [13:0]         prim_id,
  output logic [6:0]          tag
);

  // ==========================================================================
  // Record fields
  // ==========================================================================

  logic signed [15:0] field_e0_a;
  logic signed [16:0] field_e0_b;
  logic signed [30:0] field_e0_c;
  logic signed [15:0] field_e1_a;
  logic signed [16:0] field_e1_b;
  logic signed [30:0] field_e1_c;
  logic signed [30:0] field_e2_c;
  logic signed [33:0] field_z0;
  logic signed [34:0] field_dzdx;
  logic signed [34:0] field_dzdy;
  logic        [23:0] field_zv_min;
  logic        [23:0] field_zv_max;
  logic        [7:0]  field_x0;
  logic        [7:0]  field_x1;
  logic        [6:0]  field_y0;
  logic        [6:0]  field_y1;

  assign field_e0_a   = record[15:0];
  assign field_e0_b   = record[32:16];
  assign field_e0_c   = record[63:33];
  assign field_e1_a   = record[79:64];
  assign field_e1_b   = record[96:80];
  assign field_e1_c   = record[127:97];
  assign field_e2_c   = record[158:128];
  assign field_z0     = record[192:159];
  assign field_dzdx   = record[227:193];
  assign field_dzdy   = record[262:228];
  assign field_zv_min = record[287:264];
  assign field_zv_max = record[311:288];
  assign field_x0     = record[319:312];
  assign field_x1     = record[327:320];
  assign field_y0     = record[334:328];
  assign field_y1     = record[341:335];

  // ==========================================================================
  // First stage
  // ==========================================================================

  logic signed [17:0] next_a [3];
  logic signed [17:0] next_na [3];
  logic signed [18:0] next_b [3];
  logic signed [18:0] next_nb [3];
  logic signed [33:0] next_c [3];
  logic [47:0]        next_px_sum;
  logic [47:0]        next_px_carry;
  logic [47:0]        next_py_sum;
  logic [47:0]        next_py_carry;
  logic [16:0]        next_ceil_low;
  logic [16:0]        next_ceil_high;
  logic [8:0]         last_column;
  logic [7:0]         last_row;
  logic [7:0]         next_x1;
  logic [6:0]         next_y1;

  assign next_a[0]  = 18'(field_e0_a);
  assign next_a[1]  = 18'(field_e1_a);
  assign next_a[2]  = ~18'(field_e0_a) + ~18'(field_e1_a) + 18'd2;
  assign next_na[0] = -18'(field_e0_a);
  assign next_na[1] = -18'(field_e1_a);
  assign next_na[2] = 18'(field_e0_a) + 18'(field_e1_a);

  assign next_b[0]  = 19'(field_e0_b);
  assign next_b[1]  = 19'(field_e1_b);
  assign next_b[2]  = ~19'(field_e0_b) + ~19'(field_e1_b) + 19'd2;
  assign next_nb[0] = -19'(field_e0_b);
  assign next_nb[1] = -19'(field_e1_b);
  assign next_nb[2] = 19'(field_e0_b) + 19'(field_e1_b);

  assign next_c[0] = 34'(field_e0_c);
  assign next_c[1] = 34'(field_e1_c);
  assign next_c[2] = 34'(field_e2_c);

  assign next_ceil_low  = 17'(({1'b0, field_zv_min} + 25'd255) >> 8);
  assign next_ceil_high = 17'(({1'b0, field_zv_max} + 25'd255) >> 8);

  // Last tile column and row of the target, clamped to 8192 x 4096
  assign last_column = 9'((cfg_width_px - 14'd1) >> 5);
  assign last_row    = 8'((cfg_height_px - 14'd1) >> 5);
  assign next_x1     = (last_column > 9'd255) ? ((field_x1 < 8'd255) ? field_x1 : 8'd255)
                     : ((9'(field_x1) < last_column) ? field_x1 : last_column[7:0]);
  assign next_y1     = (last_row > 8'd127) ? ((field_y1 < 7'd127) ? field_y1 : 7'd127)
                     : ((8'(field_y1) < last_row) ? field_y1 : last_row[6:0]);

  // Products (x0 - 4*t0) * dzdx and (y0 - 4*t1) * dzdy in carry-save form
  function automatic void compress(input  logic [47:0] x,
                                   input  logic [47:0] y,
                                   input  logic [47:0] z,
                                   output logic [47:0] sum,
                                   output logic [47:0] carry);
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Seven terms to two in four levels of full adders
  function automatic void compress7(input  logic [6:0][47:0] term,
                                    output logic [47:0]      sum,
                                    output logic [47:0]      carry);
    logic [47:0] level1 [4];
    logic [47:0] level2 [2];
    logic [47:0] level3 [2];
    compress(term[0], term[1], term[2], level1[0], level1[1]);
    compress(term[3], term[4], term[5], level1[2], level1[3]);
    compress(level1[0], level1[1], level1[2], level2[0], level2[1]);
    compress(level2[0], level2[1], level1[3], level3[0], level3[1]);
    compress(level3[0], level3[1], term[6], sum, carry);
  endfunction

  function automatic void product(input  logic [7:0]  count,
                                  input  logic [34:0] step,
                                  input  logic        tiler_bit,
                                  output logic [47:0] sum,
                                  output logic [47:0] carry);
    logic [47:0] term [9];
    logic [47:0] level1 [6];
    logic [47:0] level2 [4];
    logic [47:0] level3 [3];
    for (int k = 0; k < 8; k++) begin
      term[k] = count[k] ? (48'(signed'(step)) << k) : 48'd0;
    end
    // Minus 4*step is ~step << 2 plus 4, and the 4 goes into the free low bits of term 3.
    term[8] = tiler_bit ? (~48'(signed'(step)) << 2) : 48'd0;
    term[3] = term[3] | (tiler_bit ? 48'd4 : 48'd0);
    compress(term[0], term[1], term[2], level1[0], level1[1]);
    compress(term[3], term[4], term[5], level1[2], level1[3]);
    compress(term[6], term[7], term[8], level1[4], level1[5]);
    compress(level1[0], level1[1], level1[2], level2[0], level2[1]);
    compress(level1[3], level1[4], level1[5], level2[2], level2[3]);
    compress(level2[0], level2[1], level2[2], level3[0], level3[1]);
    level3[2] = level2[3];
    compress(level3[0], level3[1], level3[2], sum, carry);
  endfunction

  always_comb begin
    product(field_x0, field_dzdx, cfg_tiler_id[0], next_px_sum, next_px_carry);
    product({1'b0, field_y0}, field_dzdy, cfg_tiler_id[1], next_py_sum, next_py_carry);
  end

  // ==========================================================================
  // First stage registers
  // ==========================================================================

  logic signed [17:0] stage_a [3];
  logic signed [17:0] stage_na [3];
  logic signed [18:0] stage_b [3];
  logic signed [18:0] stage_nb [3];
  logic signed [33:0] stage_c [3];
  logic [47:0]        stage_px_sum;
  logic [47:0]        stage_px_carry;
  logic [47:0]        stage_py_sum;
  logic [47:0]        stage_py_carry;
  logic signed [33:0] stage_z0;
  logic signed [34:0] stage_dx;
  logic signed [34:0] stage_dy;
  logic signed [39:0] stage_dx31;
  logic signed [39:0] stage_dy31;
  logic [15:0]        stage_floor_low;
  logic [15:0]        stage_floor_high;
  logic [16:0]        stage_ceil_low;
  logic [16:0]        stage_ceil_high;
  logic               stage_clk;

  tlr_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load),
    .reset       (rst),
    .test_enable (test_mode),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_a          <= next_a;
    stage_na         <= next_na;
    stage_b          <= next_b;
    stage_nb         <= next_nb;
    stage_c          <= next_c;
    stage_px_sum     <= next_px_sum;
    stage_px_carry   <= next_px_carry;
    stage_py_sum     <= next_py_sum;
    stage_py_carry   <= next_py_carry;
    stage_z0         <= field_z0;
    stage_dx         <= field_dzdx;
    stage_dy         <= field_dzdy;
    stage_dx31       <= (40'(field_dzdx) <<< 5) - 40'(field_dzdx);
    stage_dy31       <= (40'(field_dzdy) <<< 5) - 40'(field_dzdy);
    stage_floor_low  <= field_zv_min[23:8];
    stage_floor_high <= field_zv_max[23:8];
    stage_ceil_low   <= next_ceil_low;
    stage_ceil_high  <= next_ceil_high;
    box_x0           <= field_x0;
    box_x1           <= next_x1;
    box_y0           <= field_y0;
    box_y1           <= next_y1;
    box_empty        <= (cfg_width_px == 14'd0) || (cfg_height_px == 14'd0);
    tiler_x          <= cfg_tiler_id[0];
    tiler_y          <= cfg_tiler_id[1];
    plane_off        <= record[263];
    prim_id          <= record[355:342];
    tag              <= record[362:356];
    discard          <= record[363];
  end

  // ==========================================================================
  // Edge constants
  // ==========================================================================

  // Each sum is c plus a times (2 + 512*t0, plus the greatest-corner width
  // when a is positive) and likewise for b, written as three signed shifts.
  for (genvar e = 0; e < 3; e++) begin : g_edge
    logic signed [33:0] a;
    logic signed [33:0] na;
    logic signed [33:0] b;
    logic signed [33:0] nb;
    logic               a_positive;
    logic               b_positive;
    logic signed [33:0] a_centre;
    logic signed [33:0] b_centre;
    logic signed [33:0] a_shift9;
    logic signed [33:0] b_shift9;

    assign a          = 34'(stage_a[e]);
    assign na         = 34'(stage_na[e]);
    assign b          = 34'(stage_b[e]);
    assign nb         = 34'(stage_nb[e]);
    assign a_positive = !stage_a[e][17];
    assign b_positive = !stage_b[e][18];
    assign a_centre   = a_positive ? (na <<< 1) : (a <<< 1);
    assign b_centre   = b_positive ? (nb <<< 1) : (b <<< 1);
    assign a_shift9   = (tiler_x && !a_positive) ? (a <<< 9)
                      : (!tiler_x && a_positive) ? (na <<< 9) : 34'sd0;
    assign b_shift9   = (tiler_y && !b_positive) ? (b <<< 9)
                      : (!tiler_y && b_positive) ? (nb <<< 9) : 34'sd0;

    logic [6:0][47:0] r0_terms;
    logic [6:0][47:0] r1_terms;
    logic [6:0][47:0] r2_terms;
    // Edge values are 34-bit, so the upper bits are dropped.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [47:0]      r0_sum;
    logic [47:0]      r0_carry;
    logic [47:0]      r1_sum;
    logic [47:0]      r1_carry;
    logic [47:0]      r2_sum;
    logic [47:0]      r2_carry;
    /* verilator lint_on UNUSEDSIGNAL */

    // Level 0: children of 8 x 4 super-tiles, 7676 x 3580 samples
    assign r0_terms[0] = {14'd0, stage_c[e]};
    assign r0_terms[1] = {14'd0, a_positive ? (a <<< 13) : 34'sd0};
    assign r0_terms[2] = {14'd0, a_shift9};
    assign r0_terms[3] = {14'd0, a_centre};
    assign r0_terms[4] = {14'd0, b_positive ? (b <<< 12) : 34'sd0};
    assign r0_terms[5] = {14'd0, b_shift9};
    assign r0_terms[6] = {14'd0, b_centre};

    // Level 1: children of 2 x 1 super-tiles, 1532 x 508 samples
    assign r1_terms[0] = {14'd0, stage_c[e]};
    assign r1_terms[1] = {14'd0, a_positive ? (a <<< 11) : 34'sd0};
    assign r1_terms[2] = {14'd0, a_shift9};
    assign r1_terms[3] = {14'd0, a_centre};
    assign r1_terms[4] = {14'd0, (tiler_y && b_positive) ? (b <<< 10) : 34'sd0};
    assign r1_terms[5] = {14'd0, (tiler_y ^ b_positive) ? (b <<< 9) : 34'sd0};
    assign r1_terms[6] = {14'd0, b_centre};

    // Level 2: the greatest corner of the first tile, 124 x 124 samples
    assign r2_terms[0] = {14'd0, stage_c[e]};
    assign r2_terms[1] = {14'd0, a_positive ? (a <<< 7) : 34'sd0};
    assign r2_terms[2] = {14'd0, tiler_x ? (a <<< 9) : 34'sd0};
    assign r2_terms[3] = {14'd0, a_centre};
    assign r2_terms[4] = {14'd0, b_positive ? (b <<< 7) : 34'sd0};
    assign r2_terms[5] = {14'd0, tiler_y ? (b <<< 9) : 34'sd0};
    assign r2_terms[6] = {14'd0, b_centre};

    // Kept in carry-save form, which the descent adds in with its own steps
    always_comb begin
      compress7(r0_terms, r0_sum, r0_carry);
      compress7(r1_terms, r1_sum, r1_carry);
      compress7(r2_terms, r2_sum, r2_carry);
    end

    assign edge_r0_sum[e]   = r0_sum[33:0];
    assign edge_r0_carry[e] = r0_carry[33:0];
    assign edge_r1_sum[e]   = r1_sum[33:0];
    assign edge_r1_carry[e] = r1_carry[33:0];
    assign edge_r2_sum[e]   = r2_sum[33:0];
    assign edge_r2_carry[e] = r2_carry[33:0];

    // Least corner of a tile relative to its greatest corner
    assign edge_lt[e] = (a_positive ? ((na <<< 7) + (a <<< 2)) : ((a <<< 7) + (na <<< 2)))
                      + (b_positive ? ((nb <<< 7) + (b <<< 2)) : ((b <<< 7) + (nb <<< 2)));

    assign edge_a[e]  = stage_a[e];
    assign edge_b[e]  = stage_b[e];
    assign edge_a3[e] = 20'(stage_a[e]) + (20'(stage_a[e]) <<< 1);
    assign edge_b3[e] = 21'(stage_b[e]) + (21'(stage_b[e]) <<< 1);
    assign edge_a5[e] = 21'(stage_a[e]) + (21'(stage_a[e]) <<< 2);
  end

  // ==========================================================================
  // Depth constants
  // ==========================================================================

  logic signed [47:0] dx31;
  logic signed [47:0] dy31;
  logic [6:0][47:0]   root_terms;

  // Minus 32 times a value is the inverted value shifted by 5, plus 32.
  assign root_terms[0] = 48'(stage_z0) <<< 4;
  assign root_terms[1] = ~stage_px_sum << 5;
  assign root_terms[2] = ~stage_px_carry << 5;
  assign root_terms[3] = ~stage_py_sum << 5;
  assign root_terms[4] = ~stage_py_carry << 5;
  assign root_terms[5] = 48'd128;
  assign root_terms[6] = 48'd0;

  always_comb begin
    compress7(root_terms, z_root_sum, z_root_carry);
  end

  assign dx31 = 48'(stage_dx31);
  assign dy31 = 48'(stage_dy31);

  // Floor minus 2 units and ceiling plus 2 units, both folded into the
  // final shift by 20 that gives the 16-bit bound.
  assign z_least    = (stage_dx[34] ? dx31 : 48'sd0) + (stage_dy[34] ? dy31 : 48'sd0) - 48'sd8192;
  assign z_greatest = (stage_dx[34] ? 48'sd0 : dx31) + (stage_dy[34] ? 48'sd0 : dy31) + 48'sd8192 + 48'sd1048575;

  assign z_dx  = stage_dx;
  assign z_dy  = stage_dy;
  assign z_dx3 = 37'(stage_dx) + (37'(stage_dx) <<< 1);
  assign z_dx5 = 38'(stage_dx) + (38'(stage_dx) <<< 2);
  assign z_dy3 = 37'(stage_dy) + (37'(stage_dy) <<< 1);

  assign floor_low  = stage_floor_low;
  assign floor_high = stage_floor_high;
  assign floor_min  = (stage_floor_low < stage_floor_high) ? stage_floor_low : stage_floor_high;
  assign ceil_low   = stage_ceil_low;
  assign ceil_high  = (stage_ceil_high > 17'hFFFF) ? 16'hFFFF : stage_ceil_high[15:0];
  assign ceil_min   = (stage_ceil_low < 17'(ceil_high)) ? stage_ceil_low[15:0] : ceil_high;

endmodule

//------------------------------------------------------------------------------
// tlr_depth_table.sv
// Depth-bound table: read, merge, compare, write back
//------------------------------------------------------------------------------

module tlr_depth_table #(
  parameter  int LANES       = 4,
  localparam int GROUP_TILES = (LANES == 8) ? 8 : 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_mode,

  input  logic                      grp_valid,
  output logic                      grp_ready,
  input  logic [6:0]                grp_qx,
  input  logic [5:0]                grp_qy,
  input  logic [GROUP_TILES-1:0]    grp_outside,
  input  logic [GROUP_TILES-1:0]    grp_covered,
  input  logic [16*GROUP_TILES-1:0] grp_tzmin,
  input  logic [16*GROUP_TILES-1:0] grp_tzmax,
  input  logic [13:0]               grp_id,
  input  logic [6:0]                grp_tag,
  input  logic                      grp_first,

  input  logic                      clear_start,
  input  logic [15:0]               clear_value,
  output logic                      clear_busy,
  output logic                      clear_done,
  output logic                      table_idle,
  output logic [3:0]                cull_count_inc,

  output logic                      res_valid,
  output logic                      res_first,
  output logic [6:0]                res_qx,
  output logic [5:0]                res_qy,
  output logic [13:0]               res_id,
  output logic [6:0]                res_tag,
  output logic [GROUP_TILES-1:0]    res_survivors,
  output logic [GROUP_TILES-1:0]    res_covered,
  output logic [15:0]               res_zmin,
  output logic [15:0]               res_zmax,
  input  logic [2:0]                res_room
);

  localparam int COPIES = GROUP_TILES / 4;
  localparam int BANKS  = 8;

  //----------------------------------------------------------------------------
  // Quad address
  //----------------------------------------------------------------------------

  // Returns {bank, word}. At eight lanes copy 1 takes the odd quad column of
  // the pair, so the two copies never share a bank. Bits qx[1] and qy[1] are
  // the tiler's own parity and take no part in the address.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [10:0] quad_address(input logic [6:0] qx,
                                               input logic [5:0] qy,
                                               input logic       copy);
    logic [6:0] column;
    column = qx;
    if (COPIES == 2)
      column[0] = copy;
    return {column[2] ^ qy[2], qy[0], column[0], column[6:3], qy[5:2]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [15:0] lesser(input logic [15:0] a, input logic [15:0] b);
    return (b < a) ? b : a;
  endfunction

  function automatic logic [15:0] greater(input logic [15:0] a, input logic [15:0] b);
    return (b > a) ? b : a;
  endfunction

  //----------------------------------------------------------------------------
  // Stage control
  //----------------------------------------------------------------------------

  logic                         t1_valid;
  logic                         t2_valid;
  logic                         t3_valid;
  logic                         t1_hold;
  logic                         t1_advance;
  logic                         accept;
  logic [1:0]                   in_flight;
  logic                         clear_active;

  // A group enters T1 only if the output buffer can take an entry from every
  // group in flight, because T2 and T3 never stall.
  assign in_flight  = 2'(t1_valid) + 2'(t2_valid) + 2'(t3_valid);
  assign grp_ready  = !clear_busy && !t1_hold && (3'(in_flight) < res_room);
  assign accept     = grp_valid && grp_ready;
  assign t1_advance = t1_valid && !t1_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
    end else begin
      t1_valid <= accept || t1_hold;
      t2_valid <= t1_advance;
      t3_valid <= t2_valid;
    end
  end

  assign table_idle = !t1_valid && !t2_valid && !t3_valid && !clear_active;

  //----------------------------------------------------------------------------
  // Clock gates
  //----------------------------------------------------------------------------

  logic t1_clk;
  logic t2_clk;
  logic t3_clk;
  logic prev_clk;

  tlr_clock_gate u_t1_gate (
    .clk         (clk),
    .enable      (accept),
    .reset       (rst),
    .test_enable (test_mode),
    .gated_clk   (t1_clk)
  );

  tlr_clock_gate u_t2_gate (
    .clk         (clk),
    .enable      (t1_advance),
    .reset       (rst),
    .test_enable (test_mode),
    .gated_clk   (t2_clk)
  );

  tlr_clock_gate u_t3_gate (
    .clk         (clk),
    .enable      (t2_valid),
    .reset       (rst),
    .test_enable (test_mode),
    .gated_clk   (t3_clk)
  );

  tlr_clock_gate u_prev_gate (
    .clk         (clk),
    .enable      (t3_valid),
    .reset       (rst),
    .test_enable (test_mode),
    .gated_clk   (prev_clk)
  );

  //----------------------------------------------------------------------------
  // T1 address and read
  //----------------------------------------------------------------------------

  logic [6:0]                   t1_qx;
  logic [5:0]                   t1_qy;
  logic [GROUP_TILES-1:0]       t1_outside;
  logic [GROUP_TILES-1:0]       t1_covered;
  logic [16*GROUP_TILES-1:0]    t1_tzmin;
  logic [16*GROUP_TILES-1:0]    t1_tzmax;
  logic [13:0]                  t1_id;
  logic [6:0]                   t1_tag;
  logic                         t1_first;

  always_ff @(posedge t1_clk) begin
    t1_qx      <= grp_qx;
    t1_qy      <= grp_qy;
    t1_outside <= grp_outside;
    t1_covered <= grp_covered;
    t1_tzmin   <= grp_tzmin;
    t1_tzmax   <= grp_tzmax;
    t1_id      <= grp_id;
    t1_tag     <= grp_tag;
    t1_first   <= grp_first;
  end

  logic [6:0]                   t2_qx;
  logic [5:0]                   t2_qy;
  logic [6:0]                   t3_qx;
  logic [5:0]                   t3_qy;

  logic [COPIES-1:0][10:0]      grp_address;
  logic [COPIES-1:0][10:0]      t1_address;
  logic [COPIES-1:0][10:0]      t2_address;
  logic [COPIES-1:0][10:0]      t3_address;
  logic [COPIES-1:0][10:0]      entering_address;
  logic [COPIES-1:0]            next_in_t2;
  logic [COPIES-1:0]            next_in_t3;
  logic [COPIES-1:0]            next_read;
  logic [COPIES-1:0]            next_conflict;
  logic [COPIES-1:0][BANKS-1:0] next_read_select;
  logic [COPIES-1:0]            t1_in_t2;
  logic [COPIES-1:0]            t1_in_t3;
  logic [COPIES-1:0][BANKS-1:0] t1_read_select;

  // The in-flight test of the group in T1 is made a cycle ahead, on the group
  // entering T1 against the groups entering T2 and T3, so that grp_ready and
  // the bank enables come from flops. A quad still in flight is not read: its
  // bounds come from the update registers and its bank stays free for the
  // write. Any other read that meets a write on its bank holds T1 one cycle.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy_t1
    assign grp_address[c]      = quad_address(grp_qx, grp_qy, 1'(c));
    assign t1_address[c]       = quad_address(t1_qx, t1_qy, 1'(c));
    assign t2_address[c]       = quad_address(t2_qx, t2_qy, 1'(c));
    assign t3_address[c]       = quad_address(t3_qx, t3_qy, 1'(c));
    assign entering_address[c] = accept ? grp_address[c] : t1_address[c];
    assign next_in_t2[c]       = accept && t1_valid && (entering_address[c] == t1_address[c]);
    assign next_in_t3[c]       = t2_valid && (entering_address[c] == t2_address[c]);
    assign next_read[c]        = (accept || t1_hold) && !next_in_t2[c] && !next_in_t3[c];
    assign next_conflict[c]    = next_read[c] && t2_valid && (entering_address[c][10:8] == t2_address[c][10:8]);

    for (genvar k = 0; k < BANKS; k++) begin : g_select
      assign next_read_select[c][k] = next_read[c] && (entering_address[c][10:8] == 3'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      t1_hold        <= 1'b0;
      t1_in_t2       <= '0;
      t1_in_t3       <= '0;
      t1_read_select <= '0;
    end else begin
      t1_hold        <= next_conflict != '0;
      t1_in_t2       <= next_in_t2;
      t1_in_t3       <= next_in_t3;
      t1_read_select <= next_read_select;
    end
  end

  //----------------------------------------------------------------------------
  // Banks
  //----------------------------------------------------------------------------

  logic [7:0]                       clear_word;
  logic [COPIES-1:0][127:0]         write_data;
  logic [BANKS-1:0][127:0]          bank_rdata;
  logic [32*GROUP_TILES-1:0]        t3_bounds;

  for (genvar c = 0; c < COPIES; c++) begin : g_copy_write
    assign write_data[c] = clear_active ? {8{clear_value}} : t3_bounds[128*c +: 128];
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    localparam int OWNER = (COPIES == 2) ? k % 2 : 0;

    logic       write_here;
    logic       bank_ce;
    logic       bank_we;
    logic [7:0] bank_addr;

    assign write_here = t3_valid && (t3_address[OWNER][10:8] == 3'(k));
    assign bank_we    = clear_active || write_here;
    assign bank_ce    = bank_we || t1_read_select[OWNER][k];
    assign bank_addr  = clear_active ? clear_word : write_here ? t3_address[OWNER][7:0] : t1_address[OWNER][7:0];

    tlr_depth_ram u_depth_ram (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (bank_we),
      .addr  (bank_addr),
      .wdata (write_data[OWNER]),
      .rdata (bank_rdata[k])
    );
  end

  //----------------------------------------------------------------------------
  // T2 merge and compare
  //----------------------------------------------------------------------------

  logic [GROUP_TILES-1:0]       t2_outside;
  logic [GROUP_TILES-1:0]       t2_covered;
  logic [16*GROUP_TILES-1:0]    t2_tzmin;
  logic [16*GROUP_TILES-1:0]    t2_tzmax;
  logic [13:0]                  t2_id;
  logic [6:0]                   t2_tag;
  logic                         t2_first;
  logic [COPIES-1:0][BANKS-1:0] t2_read_select;
  logic [COPIES-1:0]            t2_from_t3;
  logic [COPIES-1:0]            t2_from_prev;

  // The source of the stored bounds is decided in T1 and kept one-hot to keep
  // the T2 loop short: the bank that was read, the update now in T3, or the
  // update written in the cycle before.
  always_ff @(posedge t2_clk) begin
    t2_qx          <= t1_qx;
    t2_qy          <= t1_qy;
    t2_outside     <= t1_outside;
    t2_covered     <= t1_covered;
    t2_tzmin       <= t1_tzmin;
    t2_tzmax       <= t1_tzmax;
    t2_id          <= t1_id;
    t2_tag         <= t1_tag;
    t2_first       <= t1_first;
    t2_read_select <= t1_read_select;
    t2_from_t3     <= t1_in_t2;
    t2_from_prev   <= t1_in_t3 & ~t1_in_t2;
  end

  logic [32*GROUP_TILES-1:0]    prev_bounds;
  logic [32*GROUP_TILES-1:0]    new_bounds;
  logic [GROUP_TILES-1:0]       new_survivors;
  logic [GROUP_TILES-1:0]       new_occluded;

  for (genvar i = 0; i < GROUP_TILES; i++) begin : g_tile
    localparam int COPY = i / 4;

    logic [31:0] stored;
    logic [15:0] stored_zmin;
    logic [15:0] stored_zmax;
    logic [15:0] tile_zmin;
    logic [15:0] tile_zmax;
    logic        behind;
    logic        lower_zmin;
    logic        lower_zmax;

    // Bounds merge
    always_comb begin
      stored = {32{t2_from_t3[COPY]}} & t3_bounds[32*i +: 32];
      stored |= {32{t2_from_prev[COPY]}} & prev_bounds[32*i +: 32];
      for (int k = 0; k < BANKS; k++) begin
        stored |= {32{t2_read_select[COPY][k]}} & bank_rdata[k][32*(i%4) +: 32];
      end
    end

    // Depth test and update
    assign stored_zmin       = stored[15:0];
    assign stored_zmax       = stored[31:16];
    assign tile_zmin         = t2_tzmin[16*i +: 16];
    assign tile_zmax         = t2_tzmax[16*i +: 16];
    assign behind            = tile_zmin > stored_zmax;
    assign new_occluded[i]   = !t2_outside[i] && behind;
    assign new_survivors[i]  = !t2_outside[i] && !behind;
    assign lower_zmin        = new_survivors[i] && (tile_zmin < stored_zmin);
    assign lower_zmax        = new_survivors[i] && t2_covered[i] && (tile_zmax < stored_zmax);
    assign new_bounds[32*i +: 16]    = lower_zmin ? tile_zmin : stored_zmin;
    assign new_bounds[32*i+16 +: 16] = lower_zmax ? tile_zmax : stored_zmax;
  end

  //----------------------------------------------------------------------------
  // T3 write back and result
  //----------------------------------------------------------------------------

  logic [13:0]                  t3_id;
  logic [6:0]                   t3_tag;
  logic                         t3_first;
  logic [GROUP_TILES-1:0]       t3_survivors;
  logic [GROUP_TILES-1:0]       t3_covered;
  logic [GROUP_TILES-1:0]       t3_occluded;

  always_ff @(posedge t3_clk) begin
    t3_qx        <= t2_qx;
    t3_qy        <= t2_qy;
    t3_id        <= t2_id;
    t3_tag       <= t2_tag;
    t3_first     <= t2_first;
    t3_bounds    <= new_bounds;
    t3_survivors <= new_survivors;
    t3_covered   <= new_survivors & t2_covered;
    t3_occluded  <= new_occluded;
  end

  always_ff @(posedge prev_clk) begin
    prev_bounds <= t3_bounds;
  end

  // Group bounds
  logic [COPIES-1:0][15:0] copy_zmin;
  logic [COPIES-1:0][15:0] copy_zmax;

  for (genvar c = 0; c < COPIES; c++) begin : g_copy_range
    logic [15:0] zmin_low;
    logic [15:0] zmin_high;
    logic [15:0] zmax_low;
    logic [15:0] zmax_high;

    assign zmin_low     = lesser(t3_bounds[128*c +: 16], t3_bounds[128*c+32 +: 16]);
    assign zmin_high    = lesser(t3_bounds[128*c+64 +: 16], t3_bounds[128*c+96 +: 16]);
    assign zmax_low     = greater(t3_bounds[128*c+16 +: 16], t3_bounds[128*c+48 +: 16]);
    assign zmax_high    = greater(t3_bounds[128*c+80 +: 16], t3_bounds[128*c+112 +: 16]);
    assign copy_zmin[c] = lesser(zmin_low, zmin_high);
    assign copy_zmax[c] = greater(zmax_low, zmax_high);
  end

  if (COPIES == 2) begin : g_pair_range
    assign res_zmin = lesser(copy_zmin[0], copy_zmin[1]);
    assign res_zmax = greater(copy_zmax[0], copy_zmax[1]);
  end else begin : g_single_range
    assign res_zmin = copy_zmin[0];
    assign res_zmax = copy_zmax[0];
  end

  assign res_valid      = t3_valid;
  assign res_first      = t3_first;
  assign res_qx         = t3_qx;
  assign res_qy         = t3_qy;
  assign res_id         = t3_id;
  assign res_tag        = t3_tag;
  assign res_survivors  = t3_survivors;
  assign res_covered    = t3_covered;

  // Registered so that the counter sees no adder tree in front of it
  always_ff @(posedge clk) begin
    if (rst)
      cull_count_inc <= 4'd0;
    else
      cull_count_inc <= t3_valid ? 4'($countones(t3_occluded)) : 4'd0;
  end

  //----------------------------------------------------------------------------
  // Clear
  //----------------------------------------------------------------------------

  logic clear_last;

  assign clear_last = clear_active && (clear_word == 8'hFF);
  assign clear_busy = clear_start || clear_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_active <= 1'b0;
      clear_done   <= 1'b0;
    end else begin
      clear_active <= clear_start || (clear_active && !clear_last);
      clear_done   <= clear_last;
    end
  end

  // The counter rests at zero, so it needs no reset of its own
  always_ff @(posedge clk) begin
    clear_word <= clear_active ? clear_word + 8'd1 : 8'd0;
  end

  //----------------------------------------------------------------------------
  // Assertions
  //----------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The registered in-flight test must match the stage contents
  logic [COPIES-1:0] check_read;
  logic [COPIES-1:0] check_conflict;

  for (genvar c = 0; c < COPIES; c++) begin : g_copy_check
    assign check_read[c]     = t1_valid && !t1_in_t2[c] && !t1_in_t3[c];
    assign check_conflict[c] = check_read[c] && t3_valid && (t1_address[c][10:8] == t3_address[c][10:8]);

    in_t2_agrees : assert property (@(posedge clk) disable iff (rst)
      t1_valid |-> (t1_in_t2[c] == (t2_valid && (t1_address[c] == t2_address[c]))));

    in_t3_agrees : assert property (@(posedge clk) disable iff (rst)
      t1_valid |-> (t1_in_t3[c] == (t3_valid && (t1_address[c] == t3_address[c]))));

    read_agrees : assert property (@(posedge clk) disable iff (rst)
      t1_read_select[c] == (check_read[c] ? BANKS'(1) << t1_address[c][10:8] : BANKS'(0)));
  end

  hold_agrees : assert property (@(posedge clk) disable iff (rst)
    t1_hold == (check_conflict != '0));

  // A group on a quad still in flight must not stall
  forward_without_stall : assert property (@(posedge clk) disable iff (rst)
    (t1_valid && ((t1_in_t2 | t1_in_t3) != '0)) |-> !t1_hold);

  clear_on_empty_table : assert property (@(posedge clk) disable iff (rst)
    clear_start |-> (!t1_valid && !t2_valid && !t3_valid && !clear_active));
`endif

endmodule

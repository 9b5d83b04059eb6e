//------------------------------------------------------------------------------
// tlr_bin_out.sv
// Bin-list entry builder and skid buffer
//------------------------------------------------------------------------------

module tlr_bin_out #(
  parameter  int LANES       = 4,
  localparam int GROUP_TILES = (LANES == 8) ? 8 : 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,

  input  logic                   res_valid,
  input  logic                   res_first,
  input  logic [6:0]             res_qx,
  input  logic [5:0]             res_qy,
  input  logic [13:0]            res_id,
  input  logic [6:0]             res_tag,
  input  logic [GROUP_TILES-1:0] res_survivors,
  input  logic [GROUP_TILES-1:0] res_covered,
  input  logic [15:0]            res_zmin,
  input  logic [15:0]            res_zmax,
  output logic [2:0]             res_room,

  input  logic [1:0]             cfg_tiler_id,
  input  logic                   upstream_idle,

  output logic                   bin_valid,
  output logic [127:0]           bin_data,
  input  logic                   bin_ready,
  output logic                   entry_sent,
  output logic                   bin_idle
);

  // The output register and four slots hold five entries: two of skid and
  // one for each table stage, so that every group the table admits finds room
  localparam int SKID_DEPTH = 4;
  localparam int CAPACITY   = SKID_DEPTH + 1;

  typedef struct packed {
    logic [15:0]            zmax;
    logic [15:0]            zmin;
    logic                   first;
    logic [GROUP_TILES-1:0] covered;
    logic [GROUP_TILES-1:0] survivors;
    logic [6:0]             tag;
    logic [13:0]            id;
    logic [5:0]             qy;
    logic [6:0]             qx;
  } entry_t;

  //----------------------------------------------------------------------------
  // Incoming entry
  //----------------------------------------------------------------------------

  logic   push;
  logic   first_pending;
  entry_t incoming;

  // A group without survivors sends nothing, but a first flag that it
  // carried passes to the next entry
  assign push               = res_valid && (res_survivors != '0);
  assign incoming.qx        = res_qx;
  assign incoming.qy        = res_qy;
  assign incoming.id        = res_id;
  assign incoming.tag       = res_tag;
  assign incoming.survivors = res_survivors;
  assign incoming.covered   = res_covered;
  assign incoming.first     = res_first || first_pending;
  assign incoming.zmin      = res_zmin;
  assign incoming.zmax      = res_zmax;

  //----------------------------------------------------------------------------
  // Flow control
  //----------------------------------------------------------------------------

  logic       out_valid;
  logic       out_valid_next;
  logic       out_end;
  logic       out_free;
  logic       out_load;
  logic       from_skid;
  logic       direct;
  logic       to_skid;
  logic       send_marker;
  logic       primitive_open;
  logic       skid_empty;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] skid_count;
  logic [2:0] skid_count_next;

  assign skid_empty      = (skid_count == 3'd0);
  assign out_free        = !out_valid || bin_ready;
  assign from_skid       = out_free && !skid_empty;
  assign direct          = out_free && skid_empty && push;
  assign to_skid         = push && !direct;
  assign send_marker     = upstream_idle && !out_valid && skid_empty && primitive_open;
  assign out_load        = from_skid || direct || send_marker;
  assign out_valid_next  = out_load || (out_valid && !bin_ready);
  assign skid_count_next = skid_count + 3'(to_skid) - 3'(from_skid);
  assign bin_idle        = !out_valid && skid_empty && !primitive_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid      <= 1'b0;
      write_pointer  <= 2'd0;
      read_pointer   <= 2'd0;
      skid_count     <= 3'd0;
      res_room       <= 3'(CAPACITY);
      first_pending  <= 1'b0;
      primitive_open <= 1'b0;
      entry_sent     <= 1'b0;
    end else begin
      out_valid      <= out_valid_next;
      write_pointer  <= write_pointer + 2'(to_skid);
      read_pointer   <= read_pointer + 2'(from_skid);
      skid_count     <= skid_count_next;
      res_room       <= 3'(CAPACITY) - 3'(out_valid_next) - skid_count_next;
      first_pending  <= (first_pending || (res_valid && res_first)) && !push;
      primitive_open <= push || (primitive_open && !send_marker);
      entry_sent     <= out_valid && bin_ready && !out_end;
    end
  end

  //----------------------------------------------------------------------------
  // Skid buffer
  //----------------------------------------------------------------------------

  entry_t skid [SKID_DEPTH];

  for (genvar j = 0; j < SKID_DEPTH; j++) begin : g_skid
    logic   slot_clk;
    entry_t slot;

    tlr_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (to_skid && (write_pointer == 2'(j))),
      .reset       (rst),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= incoming;
    end

    assign skid[j] = slot;

`ifndef SYNTHESIS
    // The slot clock must rise only with the core clock. A slot that loaded
    // half a cycle early would still hold the right entry when read, so no
    // output shows it.
    always @(posedge slot_clk) begin
      slot_clock_in_phase : assert (clk !== 1'b0);
    end
`endif
  end

  //----------------------------------------------------------------------------
  // Output register
  //----------------------------------------------------------------------------

  logic       out_clk;
  entry_t     out_entry;
  entry_t     marker;
  entry_t     out_next;
  logic [1:0] out_tiler_id;

  // The end marker takes the ID and tag of the open primitive from the last
  // entry, which is still in the output register when the marker is due.
  always_comb begin
    marker     = '0;
    marker.id  = out_entry.id;
    marker.tag = out_entry.tag;
  end

  // The output register loads under its clock gate, so bin_ready stays out
  // of this select
  assign out_next = !skid_empty ? skid[read_pointer] : send_marker ? marker : incoming;

  tlr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .reset       (rst),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_entry    <= out_next;
    out_end      <= send_marker;
    out_tiler_id <= cfg_tiler_id;
  end

  //----------------------------------------------------------------------------
  // Bin-list port
  //----------------------------------------------------------------------------

  assign bin_valid         = out_valid;
  assign bin_data[6:0]     = out_entry.qx;
  assign bin_data[12:7]    = out_entry.qy;
  assign bin_data[26:13]   = out_entry.id;
  assign bin_data[33:27]   = out_entry.tag;
  assign bin_data[41:34]   = 8'(out_entry.survivors);
  assign bin_data[49:42]   = 8'(out_entry.covered);
  assign bin_data[50]      = out_entry.first;
  assign bin_data[51]      = out_end;
  assign bin_data[67:52]   = out_entry.zmin;
  assign bin_data[83:68]   = out_entry.zmax;
  assign bin_data[85:84]   = out_tiler_id;
  assign bin_data[127:86]  = '0;

  //----------------------------------------------------------------------------
  // Assertions
  //----------------------------------------------------------------------------

`ifndef SYNTHESIS
  skid_not_full : assert property (@(posedge clk) disable iff (rst)
    to_skid |-> (skid_count < 3'(SKID_DEPTH)));

  entry_held : assert property (@(posedge clk) disable iff (rst)
    (bin_valid && !bin_ready) |=> (bin_valid && $stable(bin_data)));

  marker_after_results : assert property (@(posedge clk) disable iff (rst)
    send_marker |-> !res_valid);
`endif

endmodule

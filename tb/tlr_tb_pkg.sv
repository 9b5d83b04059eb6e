// ============================================================================
// tlr_tb_pkg.sv
// Stimulus and scoreboard classes of the testbench
// ============================================================================

package tlr_tb_pkg;

  import tlr_ref_model_pkg::*;

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // The bench keeps its own generator so that a seed gives the same stimulus
  // in every simulator.
  class tlr_random;
    longint unsigned state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    // Uniform in [low, high]
    function int range(int low, int high);
      longint unsigned span = longint'(high) - longint'(low) + 1;
      return low + int'(longint'(next()) % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Setup unit: triangle to record
  // --------------------------------------------------------------------------

  // Vertices in quarter pixels, depths in 24-bit units. A box of -1 is
  // derived from the vertices.
  class tlr_triangle;
    longint vx [3];
    longint vy [3];
    longint vz [3];
    int     prim_id;
    int     tag;
    bit     discard;
    bit     plane_off;
    int     box_x0;
    int     box_x1;
    int     box_y0;
    int     box_y1;
    int     first_edge;

    function new();
      prim_id    = 0;
      tag        = 0;
      discard    = 1'b0;
      plane_off  = 1'b0;
      box_x0     = -1;
      box_x1     = -1;
      box_y0     = -1;
      box_y1     = -1;
      first_edge = 0;
    endfunction

    function void set_vertex(int index, longint x, longint y, longint z);
      vx[index] = x;
      vy[index] = y;
      vz[index] = z;
    endfunction

    static function longint min3(longint a, longint b, longint c);
      longint m = a;
      if (b < m) m = b;
      if (c < m) m = c;
      return m;
    endfunction

    static function longint max3(longint a, longint b, longint c);
      longint m = a;
      if (b > m) m = b;
      if (c > m) m = c;
      return m;
    endfunction

    static function longint round_real(real value);
      return (value >= 0.0) ? longint'($floor(value + 0.5)) : -longint'($floor(-value + 0.5));
    endfunction

    function record_t to_record();
      tlr_prim prim = new();
      longint x [3];
      longint y [3];
      longint z [3];
      longint area;
      longint min_x;
      longint max_x;
      longint min_y;
      longint max_y;
      real    det;
      real    slope_x;
      real    slope_y;
      real    origin;
      longint z0_fixed;
      longint dzdx_fixed;
      longint dzdy_fixed;

      // Counter-clockwise on screen, rotated so that first_edge leads
      for (int k = 0; k < 3; k++) begin
        x[k] = vx[(k + first_edge) % 3];
        y[k] = vy[(k + first_edge) % 3];
        z[k] = vz[(k + first_edge) % 3];
      end
      area = (x[1] - x[0]) * (y[2] - y[0]) - (x[2] - x[0]) * (y[1] - y[0]);
      if (area < 0) begin
        longint swap_x = x[1];
        longint swap_y = y[1];
        longint swap_z = z[1];
        x[1] = x[2];
        y[1] = y[2];
        z[1] = z[2];
        x[2] = swap_x;
        y[2] = swap_y;
        z[2] = swap_z;
      end

      // Edges j to k, with the fill rule on c
      for (int edge_index = 0; edge_index < 3; edge_index++) begin
        int j = edge_index;
        int k = (edge_index + 1) % 3;
        prim.edge_a[edge_index] = y[j] - y[k];
        prim.edge_b[edge_index] = x[k] - x[j];
        prim.edge_c[edge_index] = x[j] * y[k] - x[k] * y[j];
        if (!(prim.edge_a[edge_index] > 0 || (prim.edge_a[edge_index] == 0 && prim.edge_b[edge_index] > 0)))
          prim.edge_c[edge_index] = prim.edge_c[edge_index] - 1;
      end

      // Box in tiles
      min_x = min3(x[0], x[1], x[2]);
      max_x = max3(x[0], x[1], x[2]);
      min_y = min3(y[0], y[1], y[2]);
      max_y = max3(y[0], y[1], y[2]);
      prim.x0 = (box_x0 >= 0) ? box_x0 : int'((min_x / 128 > 255) ? 255 : min_x / 128);
      prim.x1 = (box_x1 >= 0) ? box_x1 : int'((max_x / 128 > 255) ? 255 : max_x / 128);
      prim.y0 = (box_y0 >= 0) ? box_y0 : int'((min_y / 128 > 127) ? 127 : min_y / 128);
      prim.y1 = (box_y1 >= 0) ? box_y1 : int'((max_y / 128 > 127) ? 127 : max_y / 128);

      // Depth range and plane
      prim.zv_min = min3(z[0], z[1], z[2]);
      prim.zv_max = max3(z[0], z[1], z[2]);
      prim.plane_off = plane_off;
      det = real'((x[1] - x[0]) * (y[2] - y[0]) - (x[2] - x[0]) * (y[1] - y[0]));
      if (det == 0.0) begin
        prim.plane_off = 1'b1;
        det = 1.0;
      end
      slope_x = (real'(z[1] - z[0]) * real'(y[2] - y[0]) - real'(z[2] - z[0]) * real'(y[1] - y[0])) / det;
      slope_y = (real'(x[1] - x[0]) * real'(z[2] - z[0]) - real'(x[2] - x[0]) * real'(z[1] - z[0])) / det;
      origin = real'(z[0]) + slope_x * real'(128 * longint'(prim.x0) + 2 - x[0])
                           + slope_y * real'(128 * longint'(prim.y0) + 2 - y[0]);
      z0_fixed   = round_real(origin * 256.0);
      dzdx_fixed = round_real(slope_x * 4.0 * 4096.0);
      dzdy_fixed = round_real(slope_y * 4.0 * 4096.0);
      if (z0_fixed >= (64'sd1 <<< 33) || z0_fixed < -(64'sd1 <<< 33) ||
          dzdx_fixed >= (64'sd1 <<< 34) || dzdx_fixed < -(64'sd1 <<< 34) ||
          dzdy_fixed >= (64'sd1 <<< 34) || dzdy_fixed < -(64'sd1 <<< 34))
        prim.plane_off = 1'b1;
      if (prim.plane_off) begin
        z0_fixed = 0;
        dzdx_fixed = 0;
        dzdy_fixed = 0;
      end
      prim.z0   = z0_fixed;
      prim.dzdx = dzdx_fixed;
      prim.dzdy = dzdy_fixed;

      prim.prim_id = prim_id;
      prim.tag     = tag;
      prim.discard = discard;
      return pack_record(prim);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // AHB-Lite transfers
  // --------------------------------------------------------------------------

  typedef struct {
    logic        selected;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
  } ahb_request_t;

  typedef struct {
    int          status;
    logic [31:0] rdata;
    int          waits;
  } ahb_result_t;

  // A pipelined sequence for the bus agent. With release_hreset the agent
  // raises hresetn on the edge where it drives the first address.
  class tlr_ahb_job;
    ahb_request_t requests [$];
    ahb_result_t  results [$];
    bit           release_hreset;
    bit           started;
    bit           done;
    realtime      start_time;

    function new();
      release_hreset = 1'b0;
      started        = 1'b0;
      done           = 1'b0;
      start_time     = 0.0;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Scoreboard: expected entries of one primitive
  // --------------------------------------------------------------------------

  class tlr_expect;
    int     serial;
    int     prim_id;
    int     tag;
    bit     discard;
    entry_t expected [int];
    bit     received [int];
    int     expected_count;
    int     received_count;
    bit     first_seen;
    longint capture_cycle;
    longint first_cycle;
    longint last_cycle;
    int     tiles_tested;
    bit     direct;
    entry_t got [int];
    longint got_cycle [int];
    bit     timing_known;
    bit     timed;
    int     first_after;
    int     last_after;
    int     busy_after;
    int     groups;
    int     holds;

    function new(int serial_number, record_t record, tlr_ref_model model);
      serial         = serial_number;
      prim_id        = int'(record[355:342]);
      tag            = int'(record[362:356]);
      discard        = record[363];
      expected       = model.entries;
      expected_count = model.entries.num();
      received_count = 0;
      first_seen     = 1'b0;
      capture_cycle  = -1;
      first_cycle    = -1;
      last_cycle     = -1;
      tiles_tested   = 0;
      direct         = 1'b0;
      timing_known   = model.timing_known;
      timed          = 1'b0;
      first_after    = model.first_entry_after;
      last_after     = model.last_entry_after;
      busy_after     = model.busy_after;
      groups         = model.groups_selected;
      holds          = model.table_holds;
    endfunction

    function bit complete();
      return received_count == expected_count;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Search timing on an idle tiler
  // --------------------------------------------------------------------------

  // A primitive is timed when it is captured on a tiler known to be idle.
  // The tiler is known idle from a STATUS read, or from the model's end of
  // the last timed primitive, and is unknown after anything else.
  class tlr_search_timing;
    bit     idle_known;
    longint busy_until;
    longint ready_low_cycle;
    int     firsts_checked;
    int     lasts_checked;
    int     dropped;

    function new();
      idle_known      = 1'b0;
      busy_until      = 0;
      ready_low_cycle = -1;
      firsts_checked  = 0;
      lasts_checked   = 0;
      dropped         = 0;
    endfunction

    function void lose();
      idle_known = 1'b0;
    endfunction

    // STATUS showed the tiler idle, and nothing was captured since the read
    function void settle(longint cycle);
      idle_known = 1'b1;
      busy_until = cycle;
    endfunction

    // bin_ready as sampled at this edge
    function void ready_seen(longint cycle, logic ready);
      if (ready === 1'b1) return;
      ready_low_cycle = cycle;
      if (cycle <= busy_until) idle_known = 1'b0;
    endfunction

    // The marker of the last primitive takes two cycles after its last group
    // leaves the table, so a primitive captured within them is not timed.
    function void capture(tlr_expect prim, longint cycle);
      prim.timed = idle_known && prim.timing_known && cycle > busy_until;
      if (prim.timed) busy_until = cycle + prim.busy_after + 2;
      else idle_known = 1'b0;
    endfunction

    function string entry(tlr_expect prim, longint cycle);
      string message = "";
      int    after = int'(cycle - prim.capture_cycle);
      if (!prim.timed) return "";
      if (ready_low_cycle > prim.capture_cycle) begin
        prim.timed = 1'b0;
        dropped++;
        return "";
      end
      if (prim.received_count == 1) begin
        firsts_checked++;
        if (after != prim.first_after)
          message = $sformatf("first entry of primitive %0d (ID %0d) %0d cycles after its capture on an idle tiler, the descent gives %0d (%0d groups, %0d table holds)",
                              prim.serial, prim.prim_id, after, prim.first_after, prim.groups, prim.holds);
      end
      if (prim.complete()) begin
        lasts_checked++;
        if (after != prim.last_after)
          message = {message, (message.len() > 0) ? "; " : "",
                     $sformatf("last entry of primitive %0d (ID %0d) %0d cycles after its capture on an idle tiler, the descent gives %0d (%0d groups, %0d table holds)",
                               prim.serial, prim.prim_id, after, prim.last_after, prim.groups, prim.holds)};
      end
      return message;
    endfunction
  endclass

endpackage

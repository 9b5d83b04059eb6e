// ============================================================================
// tlr_ref_model.sv
// Untimed reference model of the tiler
// ============================================================================

package tlr_ref_model_pkg;

  typedef logic [363:0] record_t;
  typedef logic [127:0] entry_t;

  localparam int GRID_X      = 32;
  localparam int GRID_Y      = 16;
  localparam int QUAD_COUNT  = GRID_X * GRID_Y * 4;
  localparam int MAX_WIDTH   = 8192;
  localparam int MAX_HEIGHT  = 4096;

  // --------------------------------------------------------------------------
  // Record fields
  // --------------------------------------------------------------------------

  class tlr_prim;
    longint edge_a [3];
    longint edge_b [3];
    longint edge_c [3];
    longint z0;
    longint dzdx;
    longint dzdy;
    bit     plane_off;
    longint zv_min;
    longint zv_max;
    int     x0;
    int     x1;
    int     y0;
    int     y1;
    int     prim_id;
    int     tag;
    bit     discard;
  endclass

  function automatic tlr_prim unpack_record(record_t record);
    tlr_prim prim = new();
    prim.edge_a[0] = longint'($signed(record[15:0]));
    prim.edge_b[0] = longint'($signed(record[32:16]));
    prim.edge_c[0] = longint'($signed(record[63:33]));
    prim.edge_a[1] = longint'($signed(record[79:64]));
    prim.edge_b[1] = longint'($signed(record[96:80]));
    prim.edge_c[1] = longint'($signed(record[127:97]));
    prim.edge_c[2] = longint'($signed(record[158:128]));
    prim.edge_a[2] = -(prim.edge_a[0] + prim.edge_a[1]);
    prim.edge_b[2] = -(prim.edge_b[0] + prim.edge_b[1]);
    prim.z0        = longint'($signed(record[192:159]));
    prim.dzdx      = longint'($signed(record[227:193]));
    prim.dzdy      = longint'($signed(record[262:228]));
    prim.plane_off = record[263];
    prim.zv_min    = longint'(record[287:264]);
    prim.zv_max    = longint'(record[311:288]);
    prim.x0        = int'(record[319:312]);
    prim.x1        = int'(record[327:320]);
    prim.y0        = int'(record[334:328]);
    prim.y1        = int'(record[341:335]);
    prim.prim_id   = int'(record[355:342]);
    prim.tag       = int'(record[362:356]);
    prim.discard   = record[363];
    return prim;
  endfunction

  function automatic record_t pack_record(tlr_prim prim);
    record_t record = '0;
    record[15:0]    = prim.edge_a[0][15:0];
    record[32:16]   = prim.edge_b[0][16:0];
    record[63:33]   = prim.edge_c[0][30:0];
    record[79:64]   = prim.edge_a[1][15:0];
    record[96:80]   = prim.edge_b[1][16:0];
    record[127:97]  = prim.edge_c[1][30:0];
    record[158:128] = prim.edge_c[2][30:0];
    record[192:159] = prim.z0[33:0];
    record[227:193] = prim.dzdx[34:0];
    record[262:228] = prim.dzdy[34:0];
    record[263]     = prim.plane_off;
    record[287:264] = prim.zv_min[23:0];
    record[311:288] = prim.zv_max[23:0];
    record[319:312] = prim.x0[7:0];
    record[327:320] = prim.x1[7:0];
    record[334:328] = prim.y0[6:0];
    record[341:335] = prim.y1[6:0];
    record[355:342] = prim.prim_id[13:0];
    record[362:356] = prim.tag[6:0];
    record[363]     = prim.discard;
    return record;
  endfunction

  // --------------------------------------------------------------------------
  // Entry fields
  // --------------------------------------------------------------------------

  function automatic entry_t make_entry(int qx, int qy, int prim_id, int tag,
                                        int survivors, int covered, bit first,
                                        bit end_marker, int zmin, int zmax,
                                        int tiler_id);
    entry_t entry = '0;
    entry[6:0]   = qx[6:0];
    entry[12:7]  = qy[5:0];
    entry[26:13] = prim_id[13:0];
    entry[33:27] = tag[6:0];
    entry[41:34] = survivors[7:0];
    entry[49:42] = covered[7:0];
    entry[50]    = first;
    entry[51]    = end_marker;
    entry[67:52] = zmin[15:0];
    entry[83:68] = zmax[15:0];
    entry[85:84] = tiler_id[1:0];
    return entry;
  endfunction

  function automatic int entry_key(entry_t entry);
    return int'(entry[12:7]) * 128 + int'(entry[6:0]);
  endfunction

  function automatic string describe_entry(entry_t entry);
    return $sformatf("qx %0d qy %0d id %0d tag %0d surv %02h cov %02h first %0d end %0d zmin %04h zmax %04h tiler %0d rsvd %0h",
                     entry[6:0], entry[12:7], entry[26:13], entry[33:27],
                     entry[41:34], entry[49:42], entry[50], entry[51],
                     entry[67:52], entry[83:68], entry[85:84], entry[127:86]);
  endfunction

  // --------------------------------------------------------------------------
  // Tiler model
  // --------------------------------------------------------------------------

  typedef enum int {OUTSIDE, PARTIAL, COVERED} tile_class_t;

  class tlr_ref_model;

    // Configuration and registers. Revision B's discard handling holds from
    // revision B on, so revision_b is set in revision C too.
    int lanes;
    bit revision_b;
    bit revision_c;
    int target_word;
    int tiler_id;
    int clear_value;

    // Depth-bound table, indexed by ((y * 32) + x) * 4 + quad
    bit [15:0] table_zmin [QUAD_COUNT][4];
    bit [15:0] table_zmax [QUAD_COUNT][4];
    bit        table_known;

    // Counters since the core reset
    longint unsigned prims_taken;
    longint unsigned entries_made;
    longint unsigned tiles_culled;
    longint unsigned tiles_tested;
    longint unsigned quads_accepted;

    // Discard tiles inside every edge and in front of zmax, whose zmax
    // revision B keeps, by bank
    longint unsigned zmax_kept [8];

    // Entries of the last primitive, keyed by qy * 128 + qx
    entry_t entries [int];

    function new();
      lanes       = 4;
      revision_b  = 1'b0;
      revision_c  = 1'b0;
      table_known = 1'b0;
      reset_registers();
    endfunction

    function void reset_registers();
      target_word    = 32'h1000_2000;
      tiler_id       = 0;
      clear_value    = 16'hFFFF;
      prims_taken    = 0;
      entries_made   = 0;
      tiles_culled   = 0;
      tiles_tested   = 0;
      quads_accepted = 0;
      foreach (zmax_kept[bank]) zmax_kept[bank] = 0;
    endfunction

    function void clear_table();
      for (int index = 0; index < QUAD_COUNT; index++) begin
        for (int tile = 0; tile < 4; tile++) begin
          table_zmin[index][tile] = clear_value[15:0];
          table_zmax[index][tile] = clear_value[15:0];
        end
      end
      table_known = 1'b1;
    endfunction

    // Bank word of a quad index, the same in all eight banks
    static function int word_of(int index);
      int local_x = (index / 4) % GRID_X;
      int local_y = (index / 4) / GRID_X;
      return ((local_x >> 1) << 4) | local_y;
    endfunction

    // Words first to last of every bank written with a clear value. With
    // untouched set, only tiles that still hold that value as zmin and zmax
    // change, so that primitives taken since the last clear keep their bounds.
    function void fill_words(int first_word, int last_word, int value, int untouched = -1);
      for (int index = 0; index < QUAD_COUNT; index++) begin
        int word = word_of(index);
        if (word < first_word || word > last_word) continue;
        for (int tile = 0; tile < 4; tile++) begin
          if (untouched >= 0 && (table_zmin[index][tile] != untouched[15:0] ||
                                 table_zmax[index][tile] != untouched[15:0]))
            continue;
          table_zmin[index][tile] = value[15:0];
          table_zmax[index][tile] = value[15:0];
        end
      end
    endfunction

    function int target_tiles_x();
      int width = target_word & 16'h3FFF;
      if (width > MAX_WIDTH) width = MAX_WIDTH;
      return (width + 31) / 32;
    endfunction

    function int target_tiles_y();
      int height = (target_word >> 16) & 16'h3FFF;
      if (height > MAX_HEIGHT) height = MAX_HEIGHT;
      return (height + 31) / 32;
    endfunction

    // Edge extremes over a rectangle of samples
    static function longint edge_max(tlr_prim prim, int edge_index, longint x_lo, longint x_hi,
                                     longint y_lo, longint y_hi);
      longint x = (prim.edge_a[edge_index] >= 0) ? x_hi : x_lo;
      longint y = (prim.edge_b[edge_index] >= 0) ? y_hi : y_lo;
      return prim.edge_a[edge_index] * x + prim.edge_b[edge_index] * y + prim.edge_c[edge_index];
    endfunction

    static function longint edge_min(tlr_prim prim, int edge_index, longint x_lo, longint x_hi,
                                     longint y_lo, longint y_hi);
      longint x = (prim.edge_a[edge_index] >= 0) ? x_lo : x_hi;
      longint y = (prim.edge_b[edge_index] >= 0) ? y_lo : y_hi;
      return prim.edge_a[edge_index] * x + prim.edge_b[edge_index] * y + prim.edge_c[edge_index];
    endfunction

    // Coarse test of one quad against the clipped box and the edges
    static function bit quad_accepted(tlr_prim prim, int qx, int qy, int clip_x1, int clip_y1);
      longint x_lo = 256 * longint'(qx) + 2;
      longint x_hi = 256 * longint'(qx) + 254;
      longint y_lo = 256 * longint'(qy) + 2;
      longint y_hi = 256 * longint'(qy) + 254;
      if (2 * qx + 1 < prim.x0 || 2 * qx > clip_x1) return 1'b0;
      if (2 * qy + 1 < prim.y0 || 2 * qy > clip_y1) return 1'b0;
      for (int edge_index = 0; edge_index < 3; edge_index++) begin
        if (edge_max(prim, edge_index, x_lo, x_hi, y_lo, y_hi) < 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Walker child of w x h local super-tiles at local (x, y), tested over its
    // pixel extent, which takes in the foreign super-tiles between owned ones
    function bit child_accepted(tlr_prim prim, int x, int y, int w, int h, int clip_x1,
                                int clip_y1);
      int     gx_lo = 2 * x + (tiler_id & 1);
      int     gx_hi = 2 * (x + w - 1) + (tiler_id & 1);
      int     gy_lo = 2 * y + ((tiler_id >> 1) & 1);
      int     gy_hi = 2 * (y + h - 1) + ((tiler_id >> 1) & 1);
      longint x_lo  = 512 * longint'(gx_lo) + 2;
      longint x_hi  = 512 * longint'(gx_hi) + 510;
      longint y_lo  = 512 * longint'(gy_lo) + 2;
      longint y_hi  = 512 * longint'(gy_hi) + 510;
      if (4 * gx_hi + 3 < prim.x0 || 4 * gx_lo > clip_x1) return 1'b0;
      if (4 * gy_hi + 3 < prim.y0 || 4 * gy_lo > clip_y1) return 1'b0;
      for (int edge_index = 0; edge_index < 3; edge_index++) begin
        if (edge_max(prim, edge_index, x_lo, x_hi, y_lo, y_hi) < 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    // True when the first child accepted at levels 0 and 1 of the descent
    // leads to a quad, and the first group to leave level 2 makes an entry.
    // Only then is the first entry free of search cost. Call after take().
    function bit descent_direct(record_t record);
      tlr_prim prim = unpack_record(record);
      int clip_x1 = (prim.x1 < target_tiles_x() - 1) ? prim.x1 : target_tiles_x() - 1;
      int clip_y1 = (prim.y1 < target_tiles_y() - 1) ? prim.y1 : target_tiles_y() - 1;
      int cell_x = -1;
      int cell_y = -1;
      int pair_x = -1;
      int pair_y = -1;

      if (prim.x0 > clip_x1 || prim.y0 > clip_y1) return 1'b0;

      // Level 0
      for (int index = 0; index < 16 && cell_x < 0; index++) begin
        if (child_accepted(prim, 8 * (index % 4), 4 * (index / 4), 8, 4, clip_x1, clip_y1)) begin
          cell_x = 8 * (index % 4);
          cell_y = 4 * (index / 4);
        end
      end
      if (cell_x < 0) return 1'b0;

      // Level 1
      for (int index = 0; index < 16 && pair_x < 0; index++) begin
        if (child_accepted(prim, cell_x + 2 * (index % 4), cell_y + index / 4, 2, 1, clip_x1, clip_y1)) begin
          pair_x = cell_x + 2 * (index % 4);
          pair_y = cell_y + index / 4;
        end
      end
      if (pair_x < 0) return 1'b0;

      // Level 2, super-tiles left first, then groups in quad order
      for (int side = 0; side < 2; side++) begin
        int global_x = 2 * (pair_x + side) + (tiler_id & 1);
        int global_y = 2 * pair_y + ((tiler_id >> 1) & 1);
        int step = (lanes == 8) ? 2 : 1;
        for (int quad = 0; quad < 4; quad += step) begin
          bit accepted = 1'b0;
          for (int member = quad; member < quad + step; member++) begin
            if (quad_accepted(prim, 2 * global_x + (member & 1), 2 * global_y + (member >> 1),
                              clip_x1, clip_y1))
              accepted = 1'b1;
          end
          if (accepted)
            return entries.exists((2 * global_y + (quad >> 1)) * 128 + 2 * global_x + (quad & 1));
        end
      end
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Search timing on an idle tiler
    // ------------------------------------------------------------------------

    // Direct latency, and the cycle in which a direct primitive's first group
    // enters T3
    localparam int DIRECT_LATENCY = 15;
    localparam int DIRECT_T3      = 11;
    localparam int LEVEL1_QUEUE   = 4;
    localparam int CELL_QUEUE     = 2;

    // Prediction for the last primitive, in cycles after its capture. A
    // value of -1 means that the primitive sends no entry.
    bit timing_known;
    int first_entry_after;
    int last_entry_after;
    int busy_after;
    int groups_selected;
    int table_holds;

    // Descent test of a rectangle of tiles
    function bit tiles_accepted(tlr_prim prim, int tx0, int tx1, int ty0, int ty1, int clip_x1,
                                int clip_y1);
      if (tx1 < prim.x0 || tx0 > clip_x1 || ty1 < prim.y0 || ty0 > clip_y1) return 1'b0;
      for (int edge_index = 0; edge_index < 3; edge_index++) begin
        if (edge_max(prim, edge_index, 128 * longint'(tx0) + 2, 128 * longint'(tx1) + 126,
                     128 * longint'(ty0) + 2, 128 * longint'(ty1) + 126) < 0)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // Groups of the level-1 child at local (x, y), bit 4 * side + quad
    function bit [7:0] level2_groups(tlr_prim prim, int x, int y, int clip_x1, int clip_y1);
      bit [7:0] groups = '0;
      for (int side = 0; side < 2; side++) begin
        int tx = 4 * (2 * (x + side) + (tiler_id & 1));
        int ty = 4 * (2 * y + ((tiler_id >> 1) & 1));
        bit row [4];
        bit column [2][4];
        for (int n = 0; n < 4; n++) begin
          row[n] = tiles_accepted(prim, tx, tx + 3, ty + n, ty + n, clip_x1, clip_y1);
          for (int half = 0; half < 2; half++)
            column[half][n] = tiles_accepted(prim, tx + n, tx + n, ty + 2 * half, ty + 2 * half + 1,
                                             clip_x1, clip_y1);
        end
        for (int quad = 0; quad < 4; quad++) begin
          int  half = quad >> 1;
          bit  row_hit = row[2 * half] || row[2 * half + 1];
          bit  column_hit;
          if (lanes == 8) begin
            column_hit = column[half][0] || column[half][1] || column[half][2] || column[half][3];
            if (quad % 2 == 0 && row_hit && column_hit) groups[4 * side + quad] = 1'b1;
          end else begin
            column_hit = column[half][2 * (quad & 1)] || column[half][2 * (quad & 1) + 1];
            if (row_hit && column_hit) groups[4 * side + quad] = 1'b1;
          end
        end
      end
      return groups;
    endfunction

    // Cycle model of the descent and of T1, for a primitive captured on an
    // idle tiler with bin_ready high. Cycle 0 is the level-0 test. Groups of
    // one primitive never share a quad, so T1 makes no in-flight test here.
    // Call after take().
    function void predict_timing(record_t record);
      tlr_prim   prim = unpack_record(record);
      int        clip_x1 = (prim.x1 < target_tiles_x() - 1) ? prim.x1 : target_tiles_x() - 1;
      int        clip_y1 = (prim.y1 < target_tiles_y() - 1) ? prim.y1 : target_tiles_y() - 1;
      int        level0_children [$];
      int        level1_test = -1;
      int        level1_cell [$];
      bit [15:0] level1_mask [$];
      int        level2_test = -1;
      int        cell_key [$];
      bit [7:0]  cell_groups [$];
      int        group_bank [$];
      int        group_entry [$];
      int        quad = -1;
      int        stage = -1;
      int        group = -1;
      int        table1 = -1;
      int        table2 = -1;
      int        table3 = -1;
      bit        hold = 1'b0;
      int        last_busy = 0;

      timing_known      = (lanes == 4 || lanes == 8);
      first_entry_after = -1;
      last_entry_after  = -1;
      groups_selected   = 0;
      table_holds       = 0;

      // Level 0
      for (int index = 0; index < 16; index++) begin
        if (child_accepted(prim, 8 * (index % 4), 4 * (index / 4), 8, 4, clip_x1, clip_y1))
          level0_children.push_back(index);
      end

      for (int cycle = 1; cycle < 100000; cycle++) begin
        bit level1_fire = level0_children.size() > 0
                       && level1_mask.size() + int'(level1_test >= 0) < LEVEL1_QUEUE;
        bit level2_fire = level1_mask.size() > 0
                       && cell_groups.size() + int'(level2_test >= 0) < CELL_QUEUE;
        bit group_moves = (group < 0) || !hold;
        bit stage_moves = (stage < 0) || group_moves;
        bit quad_moves  = (quad >= 0) && stage_moves;
        bit group_fire  = cell_groups.size() > 0 && (quad < 0 || quad_moves);
        bit accept      = (group >= 0) && !hold;
        int entering    = accept ? group : (hold ? table1 : -1);
        bit next_hold   = (entering >= 0) && (table2 >= 0) && (group_bank[entering] == group_bank[table2]);
        int next_quad   = quad_moves ? -1 : quad;

        if (level0_children.size() > 0 || level1_test >= 0 || level1_mask.size() > 0 ||
            level2_test >= 0 || cell_groups.size() > 0 || quad >= 0 || stage >= 0 || group >= 0 ||
            table1 >= 0 || table2 >= 0 || table3 >= 0)
          last_busy = cycle;
        else
          break;

        // Entry of the group in T3
        if (table3 >= 0 && group_entry[table3] >= 0) begin
          int after = DIRECT_LATENCY + cycle - DIRECT_T3;
          if (first_entry_after < 0) first_entry_after = after;
          last_entry_after = after;
        end
        if (hold) table_holds++;

        // Group select, from the head cell
        if (group_fire) begin
          int pick = 0;
          int key = cell_key[0];
          int x = key % 32;
          int y = key / 32;
          int side;
          int quad_number;
          int global_x;
          int global_y;
          int entry_key;
          while (!cell_groups[0][pick]) pick++;
          side        = pick / 4;
          quad_number = pick % 4;
          global_x    = 2 * (x + side) + (tiler_id & 1);
          global_y    = 2 * y + ((tiler_id >> 1) & 1);
          entry_key   = (2 * global_y + quad_number / 2) * 128 + 2 * global_x + quad_number % 2;
          group_bank.push_back((lanes == 8) ? 2 * (((x + side) ^ y) & 1) + quad_number / 2
                                            : 4 * (((x + side) ^ y) & 1) + quad_number);
          group_entry.push_back(entries.exists(entry_key) ? entry_key : -1);
          next_quad = group_bank.size() - 1;
          groups_selected++;
          cell_groups[0][pick] = 1'b0;
          if (cell_groups[0] == 0) begin
            void'(cell_groups.pop_front());
            void'(cell_key.pop_front());
          end
        end

        // Table input and the stages in front of it
        table3 = table2;
        table2 = (table1 >= 0 && !hold) ? table1 : -1;
        table1 = accept ? group : (hold ? table1 : -1);
        hold   = next_hold;
        if (group_moves) group = stage;
        if (stage_moves) stage = quad;
        quad = next_quad;

        // Level-2 result
        if (level2_test >= 0) begin
          bit [7:0] groups = level2_groups(prim, level2_test % 32, level2_test / 32, clip_x1, clip_y1);
          if (groups != 0) begin
            cell_key.push_back(level2_test);
            cell_groups.push_back(groups);
          end
          level2_test = -1;
        end

        // Level-2 select, from the head of the level-1 queue
        if (level2_fire) begin
          int pick = 0;
          int parent = level1_cell[0];
          while (!level1_mask[0][pick]) pick++;
          level2_test = (4 * (parent / 4) + pick / 4) * 32 + 8 * (parent % 4) + 2 * (pick % 4);
          level1_mask[0][pick] = 1'b0;
          if (level1_mask[0] == 0) begin
            void'(level1_mask.pop_front());
            void'(level1_cell.pop_front());
          end
        end

        // Level-1 result
        if (level1_test >= 0) begin
          bit [15:0] mask = '0;
          for (int child = 0; child < 16; child++) begin
            if (child_accepted(prim, 8 * (level1_test % 4) + 2 * (child % 4), 4 * (level1_test / 4) + child / 4,
                               2, 1, clip_x1, clip_y1))
              mask[child] = 1'b1;
          end
          if (mask != 0) begin
            level1_cell.push_back(level1_test);
            level1_mask.push_back(mask);
          end
          level1_test = -1;
        end

        // Level-1 select
        if (level1_fire) level1_test = level0_children.pop_front();
      end

      busy_after = DIRECT_LATENCY + last_busy - DIRECT_T3;
    endfunction

    static function tile_class_t classify(tlr_prim prim, int tx, int ty, int clip_x1, int clip_y1);
      longint x_lo = 128 * longint'(tx) + 2;
      longint x_hi = 128 * longint'(tx) + 126;
      longint y_lo = 128 * longint'(ty) + 2;
      longint y_hi = 128 * longint'(ty) + 126;
      bit all_inside = 1'b1;
      if (tx < prim.x0 || tx > clip_x1 || ty < prim.y0 || ty > clip_y1) return OUTSIDE;
      for (int edge_index = 0; edge_index < 3; edge_index++) begin
        if (edge_max(prim, edge_index, x_lo, x_hi, y_lo, y_hi) < 0) return OUTSIDE;
        if (edge_min(prim, edge_index, x_lo, x_hi, y_lo, y_hi) < 0) all_inside = 1'b0;
      end
      return all_inside ? COVERED : PARTIAL;
    endfunction

    // Conservative 16-bit depth range of one tile
    static function void tile_depth(tlr_prim prim, int tx, int ty, output int tzmin,
                                    output int tzmax);
      longint px_lo = 32 * longint'(tx) - 32 * longint'(prim.x0);
      longint px_hi = px_lo + 31;
      longint py_lo = 32 * longint'(ty) - 32 * longint'(prim.y0);
      longint py_hi = py_lo + 31;
      longint base = prim.z0 * 16;
      longint plane_lo;
      longint plane_hi;
      longint pmin;
      longint pmax;

      plane_lo = base + ((prim.dzdx >= 0) ? px_lo : px_hi) * prim.dzdx
                      + ((prim.dzdy >= 0) ? py_lo : py_hi) * prim.dzdy;
      plane_hi = base + ((prim.dzdx >= 0) ? px_hi : px_lo) * prim.dzdx
                      + ((prim.dzdy >= 0) ? py_hi : py_lo) * prim.dzdy;

      if (prim.plane_off) begin
        pmin = prim.zv_min;
        pmax = prim.zv_max;
      end else begin
        pmin = (plane_lo >>> 12) - 2;
        pmax = ((plane_hi + 4095) >>> 12) + 2;
      end

      if (pmin < prim.zv_min) pmin = prim.zv_min;
      if (pmin > prim.zv_max) pmin = prim.zv_max;
      if (pmax < prim.zv_min) pmax = prim.zv_min;
      if (pmax > prim.zv_max) pmax = prim.zv_max;

      tzmin = int'(pmin >> 8);
      tzmax = int'((pmax + 255) >> 8);
      if (tzmax > 16'hFFFF) tzmax = 16'hFFFF;
    endfunction

    // Tile test, depth test and update of one group
    function void test_group(tlr_prim prim, int local_x, int local_y, int quads [$],
                             int clip_x1, int clip_y1);
      int global_x = 2 * local_x + (tiler_id & 1);
      int global_y = 2 * local_y + ((tiler_id >> 1) & 1);
      int survivors = 0;
      int covered = 0;
      int group_zmin = 16'hFFFF;
      int group_zmax = 0;
      int first_qx = 2 * global_x + (quads[0] & 1);
      int first_qy = 2 * global_y + (quads[0] >> 1);

      for (int slot = 0; slot < quads.size(); slot++) begin
        int quad = quads[slot];
        int index = (local_y * GRID_X + local_x) * 4 + quad;
        int qx = 2 * global_x + (quad & 1);
        int qy = 2 * global_y + (quad >> 1);

        for (int tile = 0; tile < 4; tile++) begin
          int tx = 2 * qx + (tile & 1);
          int ty = 2 * qy + (tile >> 1);
          tile_class_t tile_class = classify(prim, tx, ty, clip_x1, clip_y1);
          bit within_edges = (tile_class == COVERED);
          int tzmin;
          int tzmax;

          if (tile_class != OUTSIDE) begin
            // Revision A passes a discard draw untested and reports it partial.
            // Revision B tests it like any other draw and only keeps zmax.
            if (prim.discard && !revision_b) begin
              tzmin = 0;
              tzmax = 0;
              tile_class = PARTIAL;
            end else begin
              tile_depth(prim, tx, ty, tzmin, tzmax);
            end

            if (tzmin > int'(table_zmax[index][tile])) begin
              tiles_culled++;
            end else begin
              survivors |= 1 << (4 * slot + tile);
              if (tile_class == COVERED) covered |= 1 << (4 * slot + tile);
              if (tzmin < int'(table_zmin[index][tile])) table_zmin[index][tile] = tzmin[15:0];
              if (tile_class == COVERED && !prim.discard && tzmax < int'(table_zmax[index][tile]))
                table_zmax[index][tile] = tzmax[15:0];
              if (revision_b && prim.discard && within_edges && tzmax < int'(table_zmax[index][tile]))
                zmax_kept[{local_x[0] ^ local_y[0], quad[1:0]}]++;
            end
          end

          if (int'(table_zmin[index][tile]) < group_zmin) group_zmin = table_zmin[index][tile];
          if (int'(table_zmax[index][tile]) > group_zmax) group_zmax = table_zmax[index][tile];
        end
      end

      tiles_tested += (lanes == 8) ? 8 : 4;

      if (survivors != 0) begin
        entry_t entry = make_entry(first_qx, first_qy, prim.prim_id, prim.tag, survivors,
                                   covered, 1'b0, 1'b0, group_zmin, group_zmax, tiler_id);
        entries[first_qy * 128 + first_qx] = entry;
        entries_made++;
      end
    endfunction

    // One record taken by the walker
    function void take(record_t record);
      tlr_prim prim = unpack_record(record);
      int clip_x1;
      int clip_y1;
      int tiles_x = target_tiles_x();
      int tiles_y = target_tiles_y();

      entries.delete();
      prims_taken++;

      clip_x1 = (prim.x1 < tiles_x - 1) ? prim.x1 : tiles_x - 1;
      clip_y1 = (prim.y1 < tiles_y - 1) ? prim.y1 : tiles_y - 1;
      if (prim.x0 > clip_x1 || prim.y0 > clip_y1) return;

      for (int local_y = 0; local_y < GRID_Y; local_y++) begin
        for (int local_x = 0; local_x < GRID_X; local_x++) begin
          int global_x = 2 * local_x + (tiler_id & 1);
          int global_y = 2 * local_y + ((tiler_id >> 1) & 1);
          bit accepted [4];
          int quads [$];

          for (int quad = 0; quad < 4; quad++) begin
            accepted[quad] = quad_accepted(prim, 2 * global_x + (quad & 1),
                                           2 * global_y + (quad >> 1), clip_x1, clip_y1);
            if (accepted[quad]) quads_accepted++;
          end

          if (lanes == 8) begin
            for (int pair = 0; pair < 2; pair++) begin
              if (accepted[2 * pair] || accepted[2 * pair + 1]) begin
                quads = '{2 * pair, 2 * pair + 1};
                test_group(prim, local_x, local_y, quads, clip_x1, clip_y1);
              end
            end
          end else begin
            for (int quad = 0; quad < 4; quad++) begin
              if (accepted[quad]) begin
                quads = '{quad};
                test_group(prim, local_x, local_y, quads, clip_x1, clip_y1);
              end
            end
          end
        end
      end
    endfunction

  endclass

endpackage

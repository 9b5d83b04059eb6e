// ============================================================================
// tlr_access_check.sv
// Macro access and skid slot clock checks
// ============================================================================

`timescale 1ns/1ps

package tlr_access_pkg;

  import tlr_ref_model_pkg::*;
  import tlr_probe_pkg::*;

  localparam int DEPTH_BANKS     = 8;
  localparam int DEPTH_WORDS     = 256;
  localparam int QUEUE_BANKS     = 2;
  localparam int QUEUE_WORDS     = 64;
  localparam int SKID_SLOTS      = 4;
  localparam int RECORD_LOW      = 182;
  localparam int QUIET_EDGES     = 4;
  localparam int CLEAR_VALUE_LAG = 64;
  localparam int REPORT_LIMIT    = 40;

  typedef enum int {IDLE, READ, WRITE, CLEAR} bank_use_t;

  typedef struct {
    bank_use_t use_kind;
    int        word;
    bit        consumed;
  } bank_slot_t;

  typedef struct {
    longint       first;
    longint       last;
    int           values [$];
  } clear_run_t;

  typedef struct {
    longint       cycle;
    int           value;
  } value_change_t;

  typedef struct {
    bit           present;
    bit           write;
    int           address;
    logic [255:0] data;
  } port_access_t;

  // One edge at which every depth bank was written, as a clear writes them
  typedef struct {
    longint       at_ps;
    int           word;
    logic [15:0]  value;
    bit           uniform;
  } clear_write_t;

  // --------------------------------------------------------------------------
  // Depth-table accesses of one primitive
  // --------------------------------------------------------------------------

  // Quads are keyed by bank * 256 + word, which is unique within a primitive
  class tlr_prim_accesses;
    int           serial;
    int           prim_id;
    int           group_of [int];
    logic [127:0] bounds [int];
    bit           has_entry [int];
    int           group_size [int];

    function new(int serial_number, int id);
      serial  = serial_number;
      prim_id = id;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------

  class tlr_access_check;

    virtual tlr_tb_if vif;
    tlr_ref_model     model;

    int               errors;
    event             error_limit;
    longint           cycle;
    realtime          edge_time;

    // Units found in the models' log, by kind
    int               depth_bank_of [int];
    int               queue_bank_of [int];
    bit               queue_high_of [int];
    int               slot_of [int];
    int               units_seen;

    // Reset and port samples, of the edge being checked and the one before
    bit               reset_low_seen;
    int               quiet_left;
    bit               prim_valid_now;
    record_t          prim_data_now;
    bit               bin_valid_now;
    bit               bin_ready_now;
    bit               captured;
    record_t          captured_record;

    // Depth table
    tlr_prim_accesses expected [$];
    int               prims_registered;
    bank_slot_t       history [DEPTH_BANKS][2];
    bit               history_idle;
    int               clear_word;
    bit               clear_asked;
    int               clears_pending;
    clear_run_t       clear_now;
    clear_run_t       clears_made [$];
    value_change_t    clear_values [$];

    // Queue
    longint           queue_writes;
    longint           queue_reads;
    bit               queue_read_before;

    // Skid buffer
    int               skid_count;
    int               skid_pointer;

    // Clear writes kept for a run that times clears itself, from the log and
    // so also around a core reset, where the edges are not checked
    bit               keep_clear_writes;
    clear_write_t     clear_writes [$];

    // Totals for the closing line
    longint           depth_reads;
    longint           depth_writes;
    longint           clears_done;
    longint           slot_loads;

    function new(virtual tlr_tb_if bus, tlr_ref_model reference_model);
      vif              = bus;
      model            = reference_model;
      errors           = 0;
      cycle            = 0;
      edge_time        = 0.0;
      units_seen       = 0;
      reset_low_seen   = 1'b0;
      quiet_left       = QUIET_EDGES;
      prim_valid_now   = 1'b0;
      prim_data_now    = '0;
      bin_valid_now    = 1'b0;
      bin_ready_now    = 1'b0;
      captured         = 1'b0;
      captured_record  = '0;
      prims_registered = 0;
      depth_reads      = 0;
      depth_writes     = 0;
      clears_done      = 0;
      slot_loads       = 0;
      keep_clear_writes = 1'b0;
      restart();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= REPORT_LIMIT)
        $display("ERROR at %0.3f ns (cycle %0d): %s", edge_time, cycle, message);
      if (errors == REPORT_LIMIT) -> error_limit;
    endfunction

    // State that a core reset returns to its start
    function void restart();
      expected.delete();
      foreach (history[bank, age]) history[bank][age] = '{IDLE, 0, 1'b1};
      history_idle      = 1'b1;
      clear_word        = -1;
      clears_pending    = 0;
      queue_writes      = 0;
      queue_reads       = 0;
      queue_read_before = 1'b0;
      skid_count        = 0;
      skid_pointer      = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    // Index after a generate name such as "g_bank[", in RTL and netlist paths
    static function int index_after(string path, string label);
      byte digit;
      for (int start = 0; start + label.len() < path.len(); start++) begin
        if (path.substr(start, start + label.len() - 1) == label) begin
          digit = path[start + label.len()];
          if (digit >= "0" && digit <= "9") return int'(digit - "0");
        end
      end
      return -1;
    endfunction

    static function bit contains(string path, string part);
      for (int start = 0; start + part.len() <= path.len(); start++) begin
        if (path.substr(start, start + part.len() - 1) == part) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void find_units();
      while (units_seen < unit_names.size()) begin
        string path = unit_names[units_seen];
        if (contains(path, "u_depth_table") && index_after(path, "g_bank[") >= 0) begin
          depth_bank_of[units_seen] = index_after(path, "g_bank[");
        end else if (contains(path, "u_prim_queue") && index_after(path, "g_bank[") >= 0) begin
          queue_bank_of[units_seen] = index_after(path, "g_bank[");
          queue_high_of[units_seen] = contains(path, "u_high");
        end else if (contains(path, "u_bin_out") && index_after(path, "g_skid[") >= 0) begin
          slot_of[units_seen] = index_after(path, "g_skid[");
          tlr_probe_pkg::unit_watched[units_seen] = 1'b1;
        end
        units_seen++;
      end
    endfunction

    // The check cannot run unless every macro and slot gate logs through the
    // project's models
    function void check_units();
      bit depth_found [DEPTH_BANKS];
      bit queue_found [QUEUE_BANKS][2];
      bit slot_found [SKID_SLOTS];
      foreach (depth_bank_of[unit]) depth_found[depth_bank_of[unit]] = 1'b1;
      foreach (queue_bank_of[unit]) queue_found[queue_bank_of[unit]][queue_high_of[unit]] = 1'b1;
      foreach (slot_of[unit]) slot_found[slot_of[unit]] = 1'b1;
      foreach (depth_found[bank])
        if (!depth_found[bank]) fail($sformatf("access: depth bank %0d logs nothing, model not in use", bank));
      foreach (queue_found[bank, half])
        if (!queue_found[bank][half])
          fail($sformatf("access: queue bank %0d %s macro logs nothing, model not in use", bank, half ? "high" : "low"));
      foreach (slot_found[slot])
        if (!slot_found[slot]) fail($sformatf("access: skid slot %0d clock gate logs nothing, model not in use", slot));
      if (depth_bank_of.num() != DEPTH_BANKS || queue_bank_of.num() != 2 * QUEUE_BANKS || slot_of.num() != SKID_SLOTS)
        fail($sformatf("access: %0d depth banks, %0d queue macros and %0d skid slot gates logged",
                       depth_bank_of.num(), queue_bank_of.num(), slot_of.num()));
    endfunction

    // ------------------------------------------------------------------------
    // Expected accesses
    // ------------------------------------------------------------------------

    // Level-2 rectangle of tiles, rejected when it lies outside the clipped
    // box or wholly on the outer side of one edge
    function bit rectangle_accepted(tlr_prim prim, int x_lo, int x_hi, int y_lo, int y_hi,
                                    int clip_x1, int clip_y1);
      bit accepted;
      accepted = !(x_hi < prim.x0 || x_lo > clip_x1 || y_hi < prim.y0 || y_lo > clip_y1);
      for (int edge_index = 0; edge_index < 3; edge_index++) begin
        if (tlr_ref_model::edge_max(prim, edge_index, 128 * longint'(x_lo) + 2, 128 * longint'(x_hi) + 126,
                                    128 * longint'(y_lo) + 2, 128 * longint'(y_hi) + 126) < 0)
          accepted = 1'b0;
      end
      return accepted;
    endfunction

    // A quad passes level 2 when one of its tile rows and one of its
    // half-columns pass. Arguments are the super-tile's first tile.
    function bit quad_reached(tlr_prim prim, int tile_x, int tile_y, int quad, int clip_x1, int clip_y1);
      int row;
      int column;
      row    = tile_y + 2 * (quad >> 1);
      column = tile_x + 2 * (quad & 1);
      return (rectangle_accepted(prim, tile_x, tile_x + 3, row, row, clip_x1, clip_y1) ||
              rectangle_accepted(prim, tile_x, tile_x + 3, row + 1, row + 1, clip_x1, clip_y1)) &&
             (rectangle_accepted(prim, column, column, row, row + 1, clip_x1, clip_y1) ||
              rectangle_accepted(prim, column + 1, column + 1, row, row + 1, clip_x1, clip_y1));
    endfunction

    // The groups that the walker sends to the table for a record that the
    // model has just taken, with the bounds of each quad's write-back
    function void expect_primitive(record_t record);
      tlr_prim          prim = unpack_record(record);
      tlr_prim_accesses item = new(prims_registered, prim.prim_id);
      int               tiles_x = model.target_tiles_x();
      int               tiles_y = model.target_tiles_y();
      int               clip_x1 = (prim.x1 < tiles_x - 1) ? prim.x1 : tiles_x - 1;
      int               clip_y1 = (prim.y1 < tiles_y - 1) ? prim.y1 : tiles_y - 1;
      int               step = (model.lanes == 8) ? 2 : 1;
      int               group = 0;

      prims_registered++;
      if (prim.x0 <= clip_x1 && prim.y0 <= clip_y1) begin
        for (int local_y = 0; local_y < GRID_Y; local_y++) begin
          for (int local_x = 0; local_x < GRID_X; local_x++) begin
            int global_x = 2 * local_x + (model.tiler_id & 1);
            int global_y = 2 * local_y + ((model.tiler_id >> 1) & 1);
            if (4 * global_x + 3 < prim.x0 || 4 * global_x > clip_x1 || 4 * global_y + 3 < prim.y0 ||
                4 * global_y > clip_y1)
              continue;
            for (int first = 0; first < 4; first += step) begin
              bit accepted = 1'b0;
              for (int quad = first; quad < first + step; quad++) begin
                if (quad_reached(prim, 4 * global_x, 4 * global_y, quad, clip_x1, clip_y1)) accepted = 1'b1;
              end
              if (!accepted) continue;
              item.has_entry[group] = model.entries.exists((2 * global_y + (first >> 1)) * 128 + 2 * global_x + (first & 1));
              item.group_size[group] = step;
              for (int quad = first; quad < first + step; quad++) begin
                int index = (local_y * GRID_X + local_x) * 4 + quad;
                int bank = (((local_x ^ local_y) & 1) << 2) | quad;
                int word = ((local_x >> 1) << 4) | local_y;
                logic [127:0] bounds;
                for (int tile = 0; tile < 4; tile++) begin
                  bounds[32 * tile +: 16]      = model.table_zmin[index][tile];
                  bounds[32 * tile + 16 +: 16] = model.table_zmax[index][tile];
                end
                item.group_of[bank * DEPTH_WORDS + word] = group;
                if (model.table_known) item.bounds[bank * DEPTH_WORDS + word] = bounds;
              end
              group++;
            end
          end
        end
      end
      if (item.group_of.num() > 0) expected.push_back(item);
    endfunction

    // A CLEAR write that the core has acknowledged. One written while a
    // clear runs is merged with that clear.
    function void expect_clear();
      if (clear_word >= 0) clear_asked = 1'b1;
      else clears_pending++;
    endfunction

    // Each value that a clear wrote must be one that CLEAR_VALUE held, as
    // the bench knows it, from shortly before the clear to shortly after.
    // The bench learns of a register write only when the transfer ends.
    function void check_clear_values(bit all);
      clear_run_t run;
      bit         held;
      bit         superseded;
      while (clears_made.size() > 0 && (all || cycle > clears_made[0].last + CLEAR_VALUE_LAG)) begin
        run = clears_made.pop_front();
        foreach (run.values[index]) begin
          held = 1'b0;
          foreach (clear_values[change]) begin
            superseded = change + 1 < clear_values.size() &&
                         clear_values[change + 1].cycle <= run.first - CLEAR_VALUE_LAG;
            if (clear_values[change].value == run.values[index] && !superseded &&
                clear_values[change].cycle <= run.last + CLEAR_VALUE_LAG)
              held = 1'b1;
          end
          if (!held)
            fail($sformatf("access: clear of cycles %0d to %0d wrote %04h, which CLEAR_VALUE did not hold", run.first,
                           run.last, run.values[index]));
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Monitor
    // ------------------------------------------------------------------------

    task monitor();
      tlr_probe_pkg::listening = 1'b1;
      fork
        forever begin
          @(negedge vif.core_rst_pin);
          reset_low_seen = 1'b1;
        end
      join_none
      forever begin
        @(posedge vif.core_clk);
        check_edge();
        cycle++;
        edge_time      = $realtime;
        if (reset_low_seen || vif.core_rst_pin !== 1'b1) quiet_left = QUIET_EDGES;
        else if (quiet_left > 0) quiet_left--;
        reset_low_seen = 1'b0;
        captured        = prim_valid_now;
        captured_record = prim_data_now;
        prim_valid_now  = (vif.prim_valid === 1'b1);
        prim_data_now   = vif.prim_data;
        bin_valid_now   = (vif.bin_valid === 1'b1);
        bin_ready_now   = (vif.bin_ready === 1'b1);
      end
    endtask

    // Checks the edge at edge_time from the models' log, which is complete
    // once time has moved on. Edges are not checked from the one at which the
    // core reset pin is seen low until three after it rises. Two of these are
    // the synchronizer's, and the third covers a pin change on the clock
    // edge itself, which the bench may see on either side.
    function void check_edge();
      port_access_t depth [DEPTH_BANKS];
      port_access_t queue_ports [QUEUE_BANKS][2];
      bit           slot_edge [SKID_SLOTS];

      if (clear_values.size() == 0 || clear_values[$].value != model.clear_value)
        clear_values.push_back('{cycle, model.clear_value});

      // Idle edge, the common case in long waits
      if ((accesses.size() == 0 || accesses[0].at >= $realtime) &&
          (gated_edges.size() == 0 || gated_edges[0].at >= $realtime) &&
          quiet_left == 0 && cycle > 1 && !captured && skid_count == 0 && clear_word < 0 && history_idle &&
          clears_made.size() == 0) begin
        queue_read_before = 1'b0;
        return;
      end

      foreach (depth[bank]) depth[bank] = '{1'b0, 1'b0, 0, '0};
      foreach (queue_ports[bank, half]) queue_ports[bank][half] = '{1'b0, 1'b0, 0, '0};
      foreach (slot_edge[slot]) slot_edge[slot] = 1'b0;
      find_units();
      if (cycle == 1) check_units();

      while (accesses.size() > 0 && accesses[0].at < $realtime) begin
        tlr_probe_pkg::access_t item = tlr_probe_pkg::accesses.pop_front();
        if (item.at != edge_time) begin
          fail($sformatf("access: macro %s accessed at %0.3f ns, off the core clock edge", unit_names[item.unit], item.at));
        end else if (depth_bank_of.exists(item.unit)) begin
          depth[depth_bank_of[item.unit]] = '{1'b1, item.write, item.address, item.data};
        end else if (queue_bank_of.exists(item.unit)) begin
          queue_ports[queue_bank_of[item.unit]][queue_high_of[item.unit]] = '{1'b1, item.write, item.address, item.data};
        end
      end

      while (gated_edges.size() > 0 && gated_edges[0].at < $realtime) begin
        tlr_probe_pkg::edge_t item = tlr_probe_pkg::gated_edges.pop_front();
        if (item.at != edge_time)
          fail($sformatf("access: skid slot %0d clock rose at %0.3f ns, not with a rising core clock edge at %0.3f ns",
                         slot_of[item.unit], item.at, edge_time));
        else
          slot_edge[slot_of[item.unit]] = 1'b1;
      end

      if (keep_clear_writes) keep_clear_write(depth);
      check_clear_values(1'b0);

      if (quiet_left > 0) begin
        restart();
        return;
      end

      check_queue(queue_ports);
      check_skid(check_depth(depth), slot_edge);
    endfunction

    function void keep_clear_write(port_access_t depth [DEPTH_BANKS]);
      clear_write_t item;
      foreach (depth[bank])
        if (!depth[bank].present || !depth[bank].write) return;
      item.at_ps   = longint'($floor(edge_time * 1000.0 + 0.5));
      item.word    = depth[0].address;
      item.value   = depth[0].data[15:0];
      item.uniform = 1'b1;
      foreach (depth[bank])
        if (depth[bank].address != item.word || depth[bank].data[127:0] !== {8{item.value}}) item.uniform = 1'b0;
      clear_writes.push_back(item);
    endfunction

    // ------------------------------------------------------------------------
    // Depth banks
    // ------------------------------------------------------------------------

    // Returns 1 when a group with an entry is written back at this edge
    function bit check_depth(port_access_t depth [DEPTH_BANKS]);
      bank_slot_t now [DEPTH_BANKS];
      int         written = 0;
      bit         push = 1'b0;

      foreach (depth[bank]) begin
        now[bank] = '{IDLE, 0, 1'b0};
        if (depth[bank].present) begin
          now[bank].use_kind = depth[bank].write ? WRITE : READ;
          now[bank].word = depth[bank].address;
          if (depth[bank].write) written++;
        end
      end

      // Clear: every bank, one word a cycle from word 0, each word the value
      // that CLEAR_VALUE holds in that cycle
      if (written == DEPTH_BANKS || clear_word >= 0) begin
        logic [15:0] value;
        value = depth[0].data[15:0];
        if (clear_word < 0) begin
          clear_word = 0;
          clear_asked = clears_pending > 0;
          clears_pending = 0;
          clear_now.first = cycle;
          clear_now.values.delete();
        end
        if (clear_now.values.size() == 0 || clear_now.values[$] != int'(value))
          clear_now.values.push_back(int'(value));
        foreach (depth[bank]) begin
          if (!depth[bank].present || !depth[bank].write || depth[bank].address != clear_word ||
              depth[bank].data[127:0] !== {8{value}})
            fail($sformatf("access: clear word %0d of value %04h, bank %0d %s with %032h", clear_word, value, bank,
                           describe(depth[bank]), depth[bank].data[127:0]));
          now[bank].use_kind = CLEAR;
        end
        depth_writes += DEPTH_BANKS;
        clear_word++;
        if (clear_word == DEPTH_WORDS) begin
          clear_word = -1;
          clears_done++;
          clear_now.last = cycle;
          clears_made.push_back(clear_now);
          if (!clear_asked) fail("access: table cleared with no CLEAR written");
        end
      end else begin
        push = check_groups(depth, now);
      end

      // Reads two edges back must have met their write-back now
      history_idle = 1'b1;
      foreach (history[bank]) begin
        if (history[bank][1].use_kind == READ && !history[bank][1].consumed)
          fail($sformatf("access: depth bank %0d read word %0d at cycle %0d, and no group wrote it back two cycles later",
                         bank, history[bank][1].word, cycle - 2));
        history[bank][1] = history[bank][0];
        history[bank][0] = now[bank];
        if (history[bank][0].use_kind != IDLE || history[bank][1].use_kind != IDLE) history_idle = 1'b0;
        if (now[bank].use_kind == READ) depth_reads++;
      end
      return push;
    endfunction

    // Write-backs of one group, against the primitive now in the table
    function bit check_groups(port_access_t depth [DEPTH_BANKS], ref bank_slot_t now [DEPTH_BANKS]);
      tlr_prim_accesses item;
      int               groups_now [int];
      bit               push = 1'b0;

      foreach (depth[bank]) begin
        int key;
        bit in_flight;
        if (!depth[bank].present || !depth[bank].write) continue;
        depth_writes++;
        key = bank * DEPTH_WORDS + depth[bank].address;

        if (expected.size() == 0) begin
          fail($sformatf("access: depth bank %0d written with no group in the table, %s", bank, describe(depth[bank])));
          continue;
        end
        item = expected[0];
        if (!item.group_of.exists(key)) begin
          string owner = "";
          foreach (expected[later]) begin
            if (later > 0 && expected[later].group_of.exists(key)) begin
              owner = $sformatf(", a quad of primitive %0d", expected[later].serial);
              break;
            end
          end
          fail($sformatf("access: depth bank %0d word %0d written before primitive %0d (ID %0d) has written its %0d quads%s",
                         bank, depth[bank].address, item.serial, item.prim_id, item.group_of.num(), owner));
          continue;
        end

        if (item.bounds.exists(key) && depth[bank].data[127:0] !== item.bounds[key])
          fail($sformatf("access: depth bank %0d word %0d written with %032h, expected %032h", bank,
                         depth[bank].address, depth[bank].data[127:0], item.bounds[key]));
        groups_now[item.group_of[key]]++;
        if (item.has_entry[item.group_of[key]]) push = 1'b1;
        item.group_of.delete(key);

        // The read two cycles back, unless the quad was in flight
        in_flight = (history[bank][0].use_kind == WRITE && history[bank][0].word == depth[bank].address) ||
                    (history[bank][1].use_kind == WRITE && history[bank][1].word == depth[bank].address);
        if (in_flight) begin
          if (history[bank][1].use_kind == READ)
            fail($sformatf("access: depth bank %0d read at cycle %0d for quad word %0d that was in flight",
                           bank, cycle - 2, depth[bank].address));
        end else if (history[bank][1].use_kind == READ && history[bank][1].word == depth[bank].address) begin
          history[bank][1].consumed = 1'b1;
        end else begin
          fail($sformatf("access: depth bank %0d word %0d written back at cycle %0d without its read at cycle %0d",
                         bank, depth[bank].address, cycle, cycle - 2));
        end
      end

      if (groups_now.num() > 1)
        fail($sformatf("access: %0d groups written back in one cycle", groups_now.num()));
      foreach (groups_now[group]) begin
        if (groups_now[group] != item.group_size[group])
          fail($sformatf("access: %0d of the %0d quads of a group of primitive %0d written back together",
                         groups_now[group], item.group_size[group], item.serial));
      end
      if (expected.size() > 0 && expected[0].group_of.num() == 0) void'(expected.pop_front());
      return push;
    endfunction

    // ------------------------------------------------------------------------
    // Queue macros
    // ------------------------------------------------------------------------

    function void check_queue(port_access_t queue_ports [QUEUE_BANKS][2]);
      longint stored = queue_writes - queue_reads;
      bit     written = 1'b0;
      bit     read_now = 1'b0;

      foreach (queue_ports[bank]) begin
        port_access_t access = queue_ports[bank][0];
        if (queue_ports[bank][0].present != queue_ports[bank][1].present ||
            (access.present && (queue_ports[bank][1].write != access.write || queue_ports[bank][1].address != access.address))) begin
          fail($sformatf("access: queue bank %0d halves differ, low %s, high %s", bank,
                         describe(queue_ports[bank][0]), describe(queue_ports[bank][1])));
          continue;
        end
        if (!access.present) continue;

        if (access.write) begin
          logic [255:0] low  = 256'(captured_record[RECORD_LOW-1:0]);
          logic [255:0] high = 256'(captured_record[363:RECORD_LOW]);
          if (!captured)
            fail($sformatf("access: queue bank %0d written with no record captured", bank));
          else if (written)
            fail("access: two queue banks written in one cycle");
          else if (bank != queue_writes % QUEUE_BANKS || access.address != (queue_writes / QUEUE_BANKS) % QUEUE_WORDS)
            fail($sformatf("access: queue write %0d to bank %0d word %0d, expected bank %0d word %0d", queue_writes,
                           bank, access.address, queue_writes % QUEUE_BANKS, (queue_writes / QUEUE_BANKS) % QUEUE_WORDS));
          else if (queue_ports[bank][0].data !== low || queue_ports[bank][1].data !== high)
            fail($sformatf("access: queue write %0d does not hold the record captured, ID %0d", queue_writes,
                           captured_record[355:342]));
          written = 1'b1;
          queue_writes++;
        end else begin
          if (stored <= 0)
            fail($sformatf("access: queue bank %0d read word %0d with no record stored", bank, access.address));
          else if (queue_read_before || read_now)
            fail($sformatf("access: queue bank %0d read in the cycle after a read", bank));
          else if (bank != queue_reads % QUEUE_BANKS || access.address != (queue_reads / QUEUE_BANKS) % QUEUE_WORDS)
            fail($sformatf("access: queue read %0d of bank %0d word %0d, expected bank %0d word %0d", queue_reads,
                           bank, access.address, queue_reads % QUEUE_BANKS, (queue_reads / QUEUE_BANKS) % QUEUE_WORDS));
          read_now = 1'b1;
          queue_reads++;
        end
      end

      // A record captured and not written goes straight to the walker, which
      // needs an empty queue with no read under way
      if (captured && !written && (stored != 0 || queue_read_before))
        fail($sformatf("access: record ID %0d captured with %0d records queued and not written to the queue",
                       captured_record[355:342], stored));
      queue_read_before = read_now;
    endfunction

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------

    // The entry register and the skid slots follow the stream's flow
    // control, with bin_valid and bin_ready as sampled at the edge
    function void check_skid(bit push, bit slot_edge [SKID_SLOTS]);
      bit out_free  = !bin_valid_now || bin_ready_now;
      bit from_skid = out_free && skid_count > 0;
      bit to_skid   = push && !(out_free && skid_count == 0);

      foreach (slot_edge[slot]) begin
        bit loads = to_skid && skid_pointer == slot;
        if (slot_edge[slot] && !loads)
          fail($sformatf("access: skid slot %0d clock enabled with no entry to load (%0d of %0d slots held)",
                         slot, skid_count, SKID_SLOTS));
        else if (loads && !slot_edge[slot])
          fail($sformatf("access: skid slot %0d loads an entry, and its clock did not rise", slot));
      end

      if (to_skid) begin
        slot_loads++;
        skid_pointer = (skid_pointer + 1) % SKID_SLOTS;
      end
      skid_count += int'(to_skid) - int'(from_skid);
      if (skid_count > SKID_SLOTS) fail("access: skid buffer over full");
    endfunction

    // ------------------------------------------------------------------------
    // Closing checks
    // ------------------------------------------------------------------------

    static function string describe(port_access_t access);
      if (!access.present) return "idle";
      return $sformatf("%s word %0d", access.write ? "write" : "read", access.address);
    endfunction

    function int finish();
      check_units();
      if (expected.size() > 0) begin
        foreach (expected[index]) begin
          fail($sformatf("access: primitive %0d (ID %0d) has %0d quads never written back", expected[index].serial,
                         expected[index].prim_id, expected[index].group_of.num()));
          break;
        end
      end
      if (clear_word >= 0) fail($sformatf("access: clear stopped at word %0d", clear_word));
      if (clears_pending > 0) fail("access: CLEAR written and the table not cleared");
      check_clear_values(1'b1);
      if (queue_reads != queue_writes)
        fail($sformatf("access: %0d records written to the queue and %0d read", queue_writes, queue_reads));
      foreach (history[bank]) begin
        if (history[bank][0].use_kind == READ || history[bank][1].use_kind == READ)
          fail($sformatf("access: depth bank %0d read with no write-back", bank));
      end
      $display("access: %0d depth reads, %0d depth writes, %0d clears, %0d queue writes, %0d queue reads, %0d skid loads",
               depth_reads, depth_writes, clears_done, queue_writes, queue_reads, slot_loads);
      return errors;
    endfunction

  endclass

endpackage

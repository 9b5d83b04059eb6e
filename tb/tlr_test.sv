// ============================================================================
// tlr_test.sv
// Stimulus, checks and runs of the testbench
// ============================================================================

`timescale 1ns/1ps

package tlr_test_pkg;

  import tlr_ref_model_pkg::*;
  import tlr_tb_pkg::*;
  import tlr_access_pkg::*;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [11:0] REG_CONFIG      = 12'h000;
  localparam logic [11:0] REG_TARGET      = 12'h004;
  localparam logic [11:0] REG_TILER       = 12'h008;
  localparam logic [11:0] REG_CLEAR_VALUE = 12'h00C;
  localparam logic [11:0] REG_COMMAND     = 12'h010;
  localparam logic [11:0] REG_STATUS      = 12'h014;
  localparam logic [11:0] REG_PRIM_COUNT  = 12'h018;
  localparam logic [11:0] REG_ENTRY_COUNT = 12'h01C;
  localparam logic [11:0] REG_CULL_COUNT  = 12'h020;

  localparam logic [1:0]  TRANS_IDLE      = 2'b00;
  localparam logic [1:0]  TRANS_BUSY      = 2'b01;
  localparam logic [1:0]  TRANS_NONSEQ    = 2'b10;
  localparam logic [2:0]  SIZE_WORD       = 3'd2;

  localparam int          RESP_OKAY       = 0;
  localparam int          RESP_ERROR      = 1;
  localparam int          RESP_ABORTED    = 2;
  localparam int          RESP_TIMEOUT    = 3;

  localparam int          CREDITS         = 128;
  localparam real         CORE_RESET_NS   = 10.0;
  localparam int          HRESET_CYCLES   = 3;
  localparam int          AHB_WAIT_LIMIT  = 300;
  localparam int          ACCESS_WAITS    = 6;
  localparam real         CROSSING_NS     = 30.0;
  localparam int          ERROR_LIMIT     = 40;

  localparam longint      FULL_X          = 32768;
  localparam longint      FULL_Y          = 16384;

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

  // Points of the clear_end run
  typedef enum int {CLEAR_SWEEP, CLEAR_QUEUED, CLEAR_STATUS, CLEAR_CORE_RESET, CLEAR_FABRIC_RESET} clear_point_t;

  typedef struct {
    longint      start_ps;
    bit          timed;
    bit          quiet;
    int          status;
    logic [31:0] value;
  } status_poll_t;

  // Words that one clear wrote, from word 0 on consecutive core clock edges
  class tlr_clear_log;
    longint first_ps;
    int     words;
    bit     uniform;
    int     value [256];

    function new(longint at_ps);
      first_ps = at_ps;
      words    = 0;
      uniform  = 1'b1;
    endfunction
  endclass

  // The bench runs as methods of one object, which reach the pins through
  // the interface, so that each procedure is compiled once.
  class tlr_test;

    virtual tlr_tb_if vif;

    real core_period_ns;
    real hclk_period_ns;
    int  seed;

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------

    tlr_ref_model model;
    tlr_access_check access;
    tlr_random    rng;
    tlr_random    ready_rng;
    tlr_random    gap_rng;
    tlr_expect    prims [$];
    tlr_search_timing timing;
    record_t      send_queue [$];

    string        test_name;
    int           errors;
    longint       cycle;
    int           next_capture;
    int           head;
    int           open_prim;
    int           next_prim_id;
    logic [31:0]  config_value;

    // Setup unit
    int           credits;
    int           initial_credits;
    longint       returned_credits;
    longint       captured_since_reset;
    longint       release_edges;
    bit           credit_previous;
    int           send_gap_max;
    int           send_gap_left;
    bit           core_low_previous;
    realtime      core_release_time;

    // Bin-list side
    ready_mode_t  ready_mode;
    int           ready_percent;
    bit           hold_markers;
    bit           send_paused;
    bit           bin_waiting;
    entry_t       bin_waiting_data;
    longint       entries_since_reset;
    longint       markers_received;
    longint       last_entry_cycle;
    longint       last_marker_cycle;

    // Fabric side
    bit           hreset_low_previous;
    realtime      last_core_reset_ns;
    realtime      last_core_reset_at;
    realtime      last_transfer_end;

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    function void finish_run();
      if (access != null) errors += access.finish();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL with %0d errors in test %s", errors, test_name);
        $error("test %s failed with %0d errors", test_name, errors);
      end
      $finish;
    endfunction

    // A failure within a point of the clear_end run names the point
    function void fail(string message);
      errors++;
      if (point_active) message = {point_name(), ": ", message};
      $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
      if (errors >= ERROR_LIMIT) finish_run();
    endfunction

    task watchdog();
      real limit_us = 400.0;
      void'($value$plusargs("watchdog_us=%f", limit_us));
      #(limit_us * 1000.0);
      fail("watchdog expired");
      finish_run();
    endtask

    // ------------------------------------------------------------------------
    // Core clock side: setup unit, credits and bin-list monitor
    // ------------------------------------------------------------------------

    function void drop_traffic();
      bit table_safe = 1'b1;
      for (int index = head; index < prims.size(); index++) begin
        if (prims[index].expected_count != 0 && !prims[index].complete()) table_safe = 1'b0;
      end
      if (!table_safe) model.table_known = 1'b0;
      send_queue.delete();
      timing.lose();
      head         = prims.size();
      next_capture = prims.size();
      open_prim    = -1;
    endfunction

    function void take_marker(entry_t entry);
      tlr_expect prim;
      markers_received++;
      last_marker_cycle = cycle;
      if (entry[50] || entry[41:34] != 0 || entry[49:42] != 0 || entry[12:0] != 0 ||
          entry[83:52] != 0 || entry[127:86] != 0)
        fail($sformatf("end marker fields: %s", describe_entry(entry)));
      if (entry[85:84] != model.tiler_id[1:0])
        fail($sformatf("end marker tiler ID: %s", describe_entry(entry)));
      if (open_prim < 0) begin
        fail($sformatf("end marker with no open primitive: %s", describe_entry(entry)));
        return;
      end
      prim = prims[open_prim];
      if (entry[26:13] != prim.prim_id[13:0] || entry[33:27] != prim.tag[6:0])
        fail($sformatf("end marker for ID %0d tag %0d, open primitive has ID %0d tag %0d",
                       entry[26:13], entry[33:27], prim.prim_id, prim.tag));
      if (!prim.complete())
        fail($sformatf("end marker for primitive %0d with %0d of %0d entries received",
                       prim.serial, prim.received_count, prim.expected_count));
      open_prim = -1;
    endfunction

    function void take_entry(entry_t entry);
      tlr_expect prim;
      entry_t    compare;
      int        key;

      if (entry[51]) begin
        take_marker(entry);
        return;
      end

      entries_since_reset++;
      last_entry_cycle = cycle;
      while (head < prims.size() && prims[head].complete()) head++;
      if (head >= prims.size()) begin
        fail($sformatf("entry with no primitive outstanding: %s", describe_entry(entry)));
        return;
      end

      prim = prims[head];
      key = entry_key(entry);
      if (entry[26:13] != prim.prim_id[13:0] || !prim.expected.exists(key) || prim.received.exists(key)) begin
        string reason = "not expected";
        for (int later = head + 1; later < prims.size(); later++) begin
          if (prims[later].prim_id[13:0] == entry[26:13] && prims[later].expected.exists(key)) begin
            reason = $sformatf("belongs to primitive %0d, before primitive %0d (ID %0d) is complete",
                               later, head, prim.prim_id);
            break;
          end
        end
        if (prim.received.exists(key)) reason = "repeated";
        fail($sformatf("entry %s: %s", reason, describe_entry(entry)));
        return;
      end

      if (prim.capture_cycle < 0) fail($sformatf("entry of primitive %0d before its capture", head));
      compare = entry;
      compare[50] = 1'b0;
      if (compare !== prim.expected[key])
        fail($sformatf("entry mismatch in primitive %0d\n  got      %s\n  expected %s",
                       head, describe_entry(entry), describe_entry(prim.expected[key])));
      if (entry[50] !== !prim.first_seen)
        fail($sformatf("first flag %0d on entry %0d of primitive %0d: %s", entry[50],
                       prim.received_count, head, describe_entry(entry)));
      if (!prim.first_seen) prim.first_cycle = cycle;
      prim.first_seen = 1'b1;
      prim.received[key] = 1'b1;
      prim.got[key] = entry;
      prim.got_cycle[key] = cycle;
      prim.received_count++;
      prim.last_cycle = cycle;
      open_prim = head;
      check_search_timing(prim);
    endfunction

    task core_side();
      bit core_high;
      bit ready;
      forever begin
        @(posedge vif.core_clk);
        core_high = (vif.core_rst_pin === 1'b1);
      cycle = cycle + 1;

      // Outputs held in reset
      if (core_low_previous) begin
        if (vif.prim_credit !== 1'b0) fail("prim_credit not low in core reset");
        if (vif.bin_valid !== 1'b0) fail("bin_valid not low in core reset");
      end

      if (!core_high) begin
        if (!core_low_previous) drop_traffic();
        credits              = 0;
        initial_credits      = 0;
        returned_credits     = 0;
        captured_since_reset = 0;
        entries_since_reset  = 0;
        release_edges        = 0;
        credit_previous      = 1'b0;
        bin_waiting          = 1'b0;
        send_gap_left        = 0;
        vif.prim_valid          <= 1'b0;
        model.reset_registers();
      end else begin
        release_edges++;

        // Credits
        if (vif.prim_credit === 1'b1) begin
          if (release_edges <= 4) fail("credit within four cycles of the core reset ending");
          credits++;
          if (initial_credits < CREDITS) begin
            if (initial_credits > 0 && !credit_previous) fail("initial credits not on consecutive cycles");
            initial_credits++;
          end else begin
            returned_credits++;
            if (returned_credits > captured_since_reset)
              fail($sformatf("credit %0d returned with %0d records sent", returned_credits, captured_since_reset));
          end
        end else if (vif.prim_credit !== 1'b0) begin
          fail("prim_credit unknown");
        end else if (initial_credits > 0 && initial_credits < CREDITS) begin
          fail($sformatf("initial credits broken off after %0d", initial_credits));
          initial_credits = CREDITS;
        end
        credit_previous = (vif.prim_credit === 1'b1);

        // Record captured at this edge
        if (vif.prim_valid === 1'b1) begin
          captured_since_reset++;
          if (next_capture < prims.size()) begin
            prims[next_capture].capture_cycle = cycle;
            timing.capture(prims[next_capture], cycle);
            next_capture++;
          end
        end

        // Bin-list handshake
        if (vif.bin_valid !== 1'b0 && vif.bin_valid !== 1'b1) fail("bin_valid unknown");
        if (bin_waiting) begin
          if (vif.bin_valid !== 1'b1) fail("bin_valid fell before the entry was taken");
          else if (vif.bin_data !== bin_waiting_data)
            fail($sformatf("bin_data changed while waiting\n  was %s\n  now %s",
                           describe_entry(bin_waiting_data), describe_entry(vif.bin_data)));
        end
        timing.ready_seen(cycle, vif.bin_ready);
        bin_waiting = (vif.bin_valid === 1'b1) && (vif.bin_ready !== 1'b1);
        bin_waiting_data = vif.bin_data;
        if (vif.bin_valid === 1'b1 && vif.bin_ready === 1'b1) take_entry(vif.bin_data);

        // Next record
        if (send_gap_left > 0) begin
          send_gap_left--;
          vif.prim_valid <= 1'b0;
        end else if (send_queue.size() > 0 && credits > 0 && !send_paused) begin
          vif.prim_valid <= 1'b1;
          vif.prim_data  <= send_queue.pop_front();
          credits--;
          send_gap_left = (send_gap_max > 0) ? gap_rng.range(0, send_gap_max) : 0;
        end else begin
          vif.prim_valid <= 1'b0;
        end
      end

      // Writer readiness
      case (ready_mode)
        READY_HIGH:   ready = 1'b1;
        READY_LOW:    ready = 1'b0;
        READY_RANDOM: ready = ready_rng.chance(ready_percent);
        default:      ready = 1'b1;
      endcase

      // Once every expected entry is in, only a marker can follow
      if (hold_markers && send_queue.size() == 0 && next_capture == prims.size() && all_complete())
        ready = 1'b0;
      vif.bin_ready <= ready;

      core_low_previous = !core_high;
      end
    endtask

    task release_tracker();
      forever begin
        @(vif.core_rst_n);
        core_release_time = (vif.core_rst_n === 1'b1) ? $realtime : 1.0e9;
      end
    endtask

    // ------------------------------------------------------------------------
    // Fabric clock side
    // ------------------------------------------------------------------------

    task fabric_side();
      forever begin
      @(posedge vif.hclk);
      if (hreset_low_previous) begin
        if (vif.hreadyout !== 1'b1 || vif.hresp !== 1'b0) fail("AHB outputs not idle in hresetn");
      end else if (vif.hresetn === 1'b1) begin
        if (vif.hreadyout !== 1'b0 && vif.hreadyout !== 1'b1) fail("hreadyout unknown");
        if (vif.hresp !== 1'b0 && vif.hresp !== 1'b1) fail("hresp unknown");
      end
      hreset_low_previous = (vif.hresetn !== 1'b1);
      end
    endtask

    // ------------------------------------------------------------------------
    // AHB-Lite master
    // ------------------------------------------------------------------------

    function ahb_request_t request(bit write, logic [11:0] address, logic [31:0] wdata = 0,
                                             logic [2:0] size = SIZE_WORD,
                                             logic [1:0] trans = TRANS_NONSEQ, bit selected = 1'b1);
      ahb_request_t item;
      item.selected = selected;
      item.trans    = trans;
      item.write    = write;
      item.address  = address;
      item.size     = size;
      item.wdata    = wdata;
      return item;
    endfunction

    task ahb_drive(ahb_request_t item);
      vif.hsel   <= item.selected;
      vif.htrans <= item.trans;
      vif.hwrite <= item.write;
      vif.haddr  <= item.address;
      vif.hsize  <= item.size;
    endtask

    task ahb_drive_idle();
      vif.hsel   <= 1'b0;
      vif.htrans <= TRANS_IDLE;
      vif.hwrite <= 1'b0;
    endtask

    // Runs a pipelined sequence. It is entered just after a rising edge of vif.hclk
    // with no transfer in its data phase, and gives up on vif.hresetn.
    task ahb_run(tlr_ahb_job job);
      int address_index = -1;
      int data_index = -1;
      int next_index = 0;
      bit zero_wait = 1'b0;
      bit error_first = 1'b0;
      int waits = 0;

      job.results = {};
      for (int index = 0; index < job.requests.size(); index++) job.results.push_back('{RESP_ABORTED, 32'h0, 0});
      if (job.requests.size() == 0) return;
      ahb_drive(job.requests[0]);
      address_index = 0;
      next_index = 1;

      while (address_index >= 0 || data_index >= 0) begin
        @(posedge vif.hclk);
        if (vif.hresetn !== 1'b1) begin
          ahb_drive_idle();
          return;
        end

        // Data phase
        if (data_index >= 0) begin
          if (zero_wait) begin
            if (vif.hreadyout !== 1'b1 || vif.hresp !== 1'b0)
              fail($sformatf("no zero-wait OKAY for an idle or unselected transfer at %03h",
                             job.requests[data_index].address));
            job.results[data_index].status = RESP_OKAY;
            data_index = -1;
          end else if (vif.hreadyout === 1'b1) begin
            if (vif.hresp === 1'b1 && !error_first) fail("ERROR response without its first cycle");
            if (vif.hresp !== 1'b1 && error_first) fail("ERROR response without its second cycle");
            job.results[data_index].status = (vif.hresp === 1'b1) ? RESP_ERROR : RESP_OKAY;
            job.results[data_index].rdata  = vif.hrdata;
            job.results[data_index].waits  = waits;
            data_index = -1;
          end else if (vif.hreadyout === 1'b0) begin
            waits++;
            if (vif.hresp === 1'b1) begin
              if (error_first) fail("ERROR first cycle repeated");
              error_first = 1'b1;
            end else if (error_first) begin
              fail("ERROR response broken off");
            end
            if (waits > AHB_WAIT_LIMIT) begin
              fail($sformatf("transfer at %03h not completed", job.requests[data_index].address));
              job.results[data_index].status = RESP_TIMEOUT;
              ahb_drive_idle();
              return;
            end
          end else begin
            fail("hreadyout unknown in a data phase");
            job.results[data_index].status = RESP_TIMEOUT;
            ahb_drive_idle();
            return;
          end
        end

        // Address phase taken
        if (vif.hreadyout === 1'b1) begin
          if (address_index >= 0) begin
            data_index  = address_index;
            zero_wait   = !(job.requests[address_index].selected && job.requests[address_index].trans[1]);
            error_first = 1'b0;
            waits       = 0;
            vif.hwdata     <= job.requests[address_index].wdata;
            address_index = -1;
          end
          if (next_index < job.requests.size()) begin
            ahb_drive(job.requests[next_index]);
            address_index = next_index;
            next_index++;
          end else begin
            ahb_drive_idle();
          end
        end
      end
    endtask

    // The one bus master: it runs the queued jobs in order
    tlr_ahb_job ahb_jobs [$];

    task ahb_agent();
      tlr_ahb_job job;
      forever begin
        @(posedge vif.hclk);
        job = null;
        if (vif.hresetn === 1'b1 && ahb_jobs.size() > 0) begin
          job = ahb_jobs.pop_front();
        end else begin
          for (int index = 0; index < ahb_jobs.size(); index++) begin
            if (ahb_jobs[index].release_hreset) begin
              job = ahb_jobs[index];
              ahb_jobs.delete(index);
              break;
            end
          end
        end
        if (job != null) begin
          if (job.release_hreset) vif.hresetn <= 1'b1;
          job.started = 1'b1;
          job.start_time = $realtime;
          ahb_run(job);
          job.done = 1'b1;
          last_transfer_end = $realtime;
        end
      end
    endtask

    task ahb_submit(tlr_ahb_job job);
      ahb_jobs.push_back(job);
      while (!job.done) @(posedge vif.hclk);
    endtask

    task reg_access(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size,
                              output int status, output logic [31:0] rdata, output int waits);
      tlr_ahb_job job = new();
      if (write && address == REG_COMMAND && wdata[0]) timing.lose();
      job.requests.push_back(request(write, address, wdata, size));
      ahb_submit(job);
      status = job.results[0].status;
      rdata  = job.results[0].rdata;
      waits  = job.results[0].waits;
    endtask

    function void mirror_write(logic [11:0] address, logic [31:0] data);
      case (address)
        REG_TARGET:      model.target_word = data & 32'h3FFF_3FFF;
        REG_TILER:       model.tiler_id    = data & 3;
        REG_CLEAR_VALUE: model.clear_value = data & 16'hFFFF;
        REG_COMMAND:     if (data[0]) access.expect_clear();
        default: ;
      endcase
    endfunction

    task reg_write(logic [11:0] address, logic [31:0] data);
      int status;
      int waits;
      logic [31:0] unused;
      reg_access(1'b1, address, data, SIZE_WORD, status, unused, waits);
      if (status != RESP_OKAY) fail($sformatf("write of %08h to %03h answered %0d", data, address, status));
      else mirror_write(address, data);
    endtask

    task reg_read(logic [11:0] address, output logic [31:0] data);
      int status;
      int waits;
      reg_access(1'b0, address, 32'h0, SIZE_WORD, status, data, waits);
      if (status != RESP_OKAY) fail($sformatf("read of %03h answered %0d", address, status));
    endtask

    task expect_read(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected) fail($sformatf("%s: %03h read %08h, expected %08h", what, address, data, expected));
    endtask

    task expect_error(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size,
                                string what);
      int status;
      int waits;
      logic [31:0] rdata;
      reg_access(write, address, wdata, size, status, rdata, waits);
      if (status != RESP_ERROR)
        fail($sformatf("%s: %s of %03h size %0d answered %0d, expected ERROR", what,
                       write ? "write" : "read", address, size, status));
    endtask

    // Accesses until the fabric side sees the core out of reset
    task wait_core_access(output logic [31:0] config_read);
      int status;
      int waits;
      for (int attempt = 0; attempt < 40; attempt++) begin
        reg_access(1'b0, REG_CONFIG, 32'h0, SIZE_WORD, status, config_read, waits);
        if (status == RESP_OKAY) return;
        if (status != RESP_ERROR) fail($sformatf("CONFIG read after core reset answered %0d", status));
        if ($realtime - core_release_time > CROSSING_NS)
          fail($sformatf("ERROR %0.1f ns after the core reset ended", $realtime - core_release_time));
      end
      fail("no register access after the core reset");
    endtask

    // ------------------------------------------------------------------------
    // Scoreboard helpers
    // ------------------------------------------------------------------------

    function bit all_complete();
      while (head < prims.size() && prims[head].complete()) head++;
      return head >= prims.size();
    endfunction

    task send_record(record_t record);
      tlr_expect item;
      longint tiles_before;
      if (!model.table_known) fail("bench sent a primitive with the table contents unknown");
      record[355:342] = next_prim_id[13:0];
      next_prim_id = (next_prim_id + 1) % 16384;
      tiles_before = model.tiles_tested;
      model.take(record);
      model.predict_timing(record);
      access.expect_primitive(record);
      item = new(prims.size(), record, model);
      item.tiles_tested = int'(model.tiles_tested - tiles_before);
      item.direct = model.descent_direct(record);
      prims.push_back(item);
      send_queue.push_back(record);
    endtask

    task send_triangle(tlr_triangle triangle);
      send_record(triangle.to_record());
    endtask

    task report_missing();
      int shown = 0;
      for (int index = head; index < prims.size() && shown < 4; index++) begin
        tlr_expect item = prims[index];
        if (!item.complete()) begin
          fail($sformatf("primitive %0d (ID %0d) has %0d of %0d entries, captured at cycle %0d",
                         index, item.prim_id, item.received_count, item.expected_count,
                         item.capture_cycle));
          foreach (item.expected[key]) begin
            if (!item.received.exists(key) && shown < 4) begin
              $display("  missing %s", describe_entry(item.expected[key]));
              shown++;
            end
          end
          shown++;
        end
      end
    endtask

    // Every record sent and every expected entry taken
    task wait_drained(int limit_cycles = 60000);
      longint start = cycle;
      while (send_queue.size() > 0 || next_capture < prims.size() || !all_complete()) begin
        @(posedge vif.core_clk);
        if (cycle - start > limit_cycles) begin
          fail("entries still outstanding");
          report_missing();
          drop_traffic();
          return;
        end
      end
    endtask

    // The end marker of the open primitive, with vif.bin_ready high. It comes
    // only once the walker has finished every queued primitive, and culled
    // primitives after the open one can keep it busy for thousands of cycles.
    task wait_marker(int limit_cycles = 60000);
      longint start = cycle;
      while (open_prim >= 0) begin
        @(posedge vif.core_clk);
        if (cycle - start > limit_cycles) begin
          fail($sformatf("no end marker for primitive %0d", open_prim));
          open_prim = -1;
          return;
        end
      end
    endtask

    task wait_idle(int limit_reads = 400);
      logic [31:0] status;
      longint      read_cycle;
      longint      captured;
      wait_drained();
      repeat (4) @(posedge vif.core_clk);
      for (int read = 0; read < limit_reads; read++) begin
        read_cycle = cycle;
        captured = captured_since_reset;
        reg_read(REG_STATUS, status);
        if (status[0] === 1'b1) begin
          if (captured == captured_since_reset && send_queue.size() == 0) timing.settle(read_cycle);
          if (open_prim >= 0) fail($sformatf("STATUS IDLE with an end marker owed for primitive %0d", open_prim));
          if (!all_complete()) fail("STATUS IDLE with entries outstanding");
          if (status[1] !== 1'b0) fail("STATUS IDLE and CLEAR_BUSY together");
          if (status[15:8] !== 8'h00) fail($sformatf("STATUS IDLE with %0d records queued", status[15:8]));
          if (status[31:16] !== 16'h0 || status[7:2] !== 6'h0) fail($sformatf("STATUS reserved bits %08h", status));
          return;
        end
      end
      fail("tiler never idle");
    endtask

    task clear_table(int value);
      logic [31:0] status;
      reg_write(REG_CLEAR_VALUE, value);
      reg_write(REG_COMMAND, 32'h1);
      model.clear_table();
      for (int read = 0; read < 400; read++) begin
        longint read_cycle = cycle;
        longint captured = captured_since_reset;
        reg_read(REG_STATUS, status);
        if (status[1] === 1'b0 && status[0] === 1'b1) begin
          if (captured == captured_since_reset && send_queue.size() == 0) timing.settle(read_cycle);
          return;
        end
      end
      fail("clear never finished");
    endtask

    task set_tiler(int tiler_id);
      reg_write(REG_TILER, tiler_id);
    endtask

    task set_target(int width, int height);
      reg_write(REG_TARGET, (height << 16) | width);
    endtask

    task check_counters();
      logic [31:0] value;
      reg_read(REG_PRIM_COUNT, value);
      if (value !== model.prims_taken[31:0])
        fail($sformatf("PRIM_COUNT %0d, expected %0d", value, model.prims_taken));
      reg_read(REG_ENTRY_COUNT, value);
      if (value !== entries_since_reset[31:0] || value !== model.entries_made[31:0])
        fail($sformatf("ENTRY_COUNT %0d, received %0d, model %0d", value, entries_since_reset, model.entries_made));
      reg_read(REG_CULL_COUNT, value);
      if (value !== model.tiles_culled[31:0])
        fail($sformatf("CULL_COUNT %0d, expected %0d", value, model.tiles_culled));
      if (returned_credits != model.prims_taken)
        fail($sformatf("%0d credits returned for %0d records taken", returned_credits, model.prims_taken));
      if (initial_credits != CREDITS) fail($sformatf("%0d credits after reset", initial_credits));
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // The pin follows the bench's reset at the next clock edge of the bench,
    // so the length is timed from the pin and ends up to one core period
    // longer than asked.
    task core_reset_pulse(real length_ns = CORE_RESET_NS);
      realtime asserted;
      vif.core_rst_n <= 1'b0;
      while (vif.core_rst_pin !== 1'b0) @(vif.core_rst_pin);
      asserted = $realtime;
      last_core_reset_at = asserted;
      #(length_ns);
      vif.core_rst_n = 1'b1;
      while (vif.core_rst_pin !== 1'b1) @(vif.core_rst_pin);
      last_core_reset_ns = $realtime - asserted;
      if (last_core_reset_ns < length_ns)
        fail($sformatf("bench: core reset of %0.3f ns at the pin", last_core_reset_ns));
    endtask

    // Entered just after a rising edge of vif.hclk. The agent raises vif.hresetn and
    // starts the given job on one edge, so that its first transfer is in the
    // first cycle after the reset.
    task hreset_pulse(tlr_ahb_job first = null);
      tlr_ahb_job job = first;
      if (job == null) job = new();
      vif.hresetn <= 1'b0;
      repeat (HRESET_CYCLES - 1) @(posedge vif.hclk);
      #(0.1);
      job.release_hreset = 1'b1;
      ahb_submit(job);
    endtask

    task wait_initial_credits();
      longint start = cycle;
      while (initial_credits < CREDITS) begin
        @(posedge vif.core_clk);
        if (cycle - start > 400) begin
          fail($sformatf("%0d credits after reset", initial_credits));
          return;
        end
      end
    endtask

    // Register state after a core reset, and the first access after it
    task recover_core(bit table_expected_kept);
      logic [31:0] value;
      wait_core_access(value);
      if (value !== config_value) fail($sformatf("CONFIG %08h after reset, was %08h", value, config_value));
      expect_read(REG_TARGET, 32'h1000_2000, "TARGET after core reset");
      expect_read(REG_TILER, 32'h0, "TILER after core reset");
      expect_read(REG_CLEAR_VALUE, 32'h0000_FFFF, "CLEAR_VALUE after core reset");
      expect_read(REG_PRIM_COUNT, 32'h0, "PRIM_COUNT after core reset");
      expect_read(REG_ENTRY_COUNT, 32'h0, "ENTRY_COUNT after core reset");
      expect_read(REG_CULL_COUNT, 32'h0, "CULL_COUNT after core reset");
      wait_initial_credits();
      if (table_expected_kept && !model.table_known) fail("bench lost the table contents");
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    function longint clamp(longint value, longint low, longint high);
      if (value < low) return low;
      if (value > high) return high;
      return value;
    endfunction

    function tlr_triangle triangle(longint x0, longint y0, longint z0,
                                             longint x1, longint y1, longint z1,
                                             longint x2, longint y2, longint z2);
      tlr_triangle item = new();
      item.set_vertex(0, x0, y0, z0);
      item.set_vertex(1, x1, y1, z1);
      item.set_vertex(2, x2, y2, z2);
      item.tag = rng.range(0, 127);
      return item;
    endfunction

    // Half-screen triangle cut down by its box. The half is chosen so that it
    // covers the box wherever one half can.
    function tlr_triangle boxed(int x0, int x1, int y0, int y1, longint z0, longint z1 = -1,
                                          longint z2 = -1);
      longint near_x = 128 * longint'(x0);
      longint near_y = 128 * longint'(y0);
      tlr_triangle item;
      if (near_x * FULL_Y + near_y * FULL_X >= FULL_X * FULL_Y)
        item = triangle(FULL_X, 0, z0, FULL_X, FULL_Y, (z1 < 0) ? z0 : z1, 0, FULL_Y, (z2 < 0) ? z0 : z2);
      else
        item = triangle(0, 0, z0, FULL_X, 0, (z1 < 0) ? z0 : z1, 0, FULL_Y, (z2 < 0) ? z0 : z2);
      item.box_x0 = x0;
      item.box_x1 = x1;
      item.box_y0 = y0;
      item.box_y1 = y1;
      return item;
    endfunction

    function tlr_triangle random_triangle(int size_class);
      tlr_triangle item;
      longint span;
      longint centre_x = rng.range(0, int'(FULL_X));
      longint centre_y = rng.range(0, int'(FULL_Y));
      longint depth = rng.range(0, 24'hFFFFFF);
      longint spread;
      longint x [3];
      longint y [3];
      longint z [3];

      case (size_class)
        0:       span = rng.range(8, 512);
        1:       span = rng.range(512, 4096);
        2:       span = rng.range(4096, 32768);
        default: span = rng.range(8, 32768);
      endcase
      spread = rng.chance(30) ? 0 : rng.range(0, 24'h200000);
      for (int k = 0; k < 3; k++) begin
        x[k] = clamp(centre_x + rng.range(-int'(span), int'(span)), 0, FULL_X);
        y[k] = clamp(centre_y + rng.range(-int'(span), int'(span)), 0, FULL_Y);
        z[k] = clamp(depth + rng.range(-int'(spread), int'(spread)), 0, 24'hFFFFFF);
      end
      if (size_class == 3) begin
        x[2] = clamp(x[0] + rng.range(-8, 8), 0, FULL_X);
        y[2] = clamp(y[0] + rng.range(-8, 8), 0, FULL_Y);
      end
      item = triangle(x[0], y[0], z[0], x[1], y[1], z[1], x[2], y[2], z[2]);
      item.discard   = rng.chance(5);
      item.plane_off = rng.chance(5);
      item.first_edge = rng.range(0, 2);
      if (rng.chance(10)) begin
        item.box_x0 = rng.range(0, 255);
        item.box_x1 = rng.range(0, 255);
        item.box_y0 = rng.range(0, 127);
        item.box_y1 = rng.range(0, 127);
      end
      return item;
    endfunction

    task send_random(int count, int size_mix);
      for (int index = 0; index < count; index++) begin
        int size_class = (size_mix >= 0) ? size_mix : (rng.chance(60) ? 0 : rng.range(1, 3));
        send_triangle(random_triangle(size_class));
      end
    endtask

    // ------------------------------------------------------------------------
    // Start-up
    // ------------------------------------------------------------------------

    task start_up();
      tlr_ahb_job job = new();

      // Both resets from time zero, each at its minimum length
      fork
        begin
          while (vif.core_rst_pin !== 1'b0) @(vif.core_rst_pin);
          #(CORE_RESET_NS);
          vif.core_rst_n <= 1'b1;
        end
      join_none

      // First access in the first cycle after vif.hresetn rises
      job.requests.push_back(request(1'b0, REG_CONFIG));
      job.release_hreset = 1'b1;
      repeat (HRESET_CYCLES - 1) @(posedge vif.hclk);
      #(0.1);
      ahb_submit(job);
      if (job.results[0].status != RESP_OKAY && job.results[0].status != RESP_ERROR)
        fail($sformatf("first access after reset answered %0d", job.results[0].status));
      while (vif.core_rst_n !== 1'b1) @(posedge vif.hclk);
      wait_core_access(config_value);
      model.lanes = int'(config_value[3:0]);
      model.revision_b = config_value[16];
      model.revision_c = config_value[17];
      if (!(model.lanes inside {2, 4, 8})) fail($sformatf("CONFIG LANES %0d", model.lanes));
      if (config_value[15:8] !== CREDITS[7:0]) fail($sformatf("CONFIG CREDITS %0d", config_value[15:8]));
      if (config_value[7:4] !== 4'h0 || config_value[31:18] !== 14'h0)
        fail($sformatf("CONFIG reserved bits %08h", config_value));
      if (config_value[17:16] === 2'b10)
        fail($sformatf("CONFIG %08h marks revision C without the revision B bit", config_value));
      wait_initial_credits();
      clear_table(16'hFFFF);
    endtask

    // ------------------------------------------------------------------------
    // Search timing
    // ------------------------------------------------------------------------

    function void check_search_timing(tlr_expect prim);
      string message = timing.entry(prim, cycle);
      if (message.len() > 0) fail({"search timing: ", message});
    endfunction

    // Runs that time no primitive of their own get a probe of slivers, each
    // sent alone onto an idle tiler. A run that has already failed skips it,
    // because on a broken tiler it would only wait out its time limits.
    task finish_search_timing();
      if (timing.lasts_checked == 0 && errors == 0) begin
        wait_idle();
        ready_mode   = READY_HIGH;
        hold_markers = 1'b0;
        send_paused  = 1'b0;
        run_case_file("tests/cases/search_timing.txt");
      end
      $display("search timing: %0d first and %0d last entries on an idle tiler as the descent gives, %0d primitives not timed for back-pressure",
               timing.firsts_checked, timing.lasts_checked, timing.dropped);
      if (timing.firsts_checked == 0 || timing.lasts_checked == 0)
        fail("search timing: no primitive was timed on an idle tiler");
    endtask

    // ------------------------------------------------------------------------
    // Run: workload
    // ------------------------------------------------------------------------

    // Four screen-covering meshes, nearest first, each cut into 2048-pixel cells
    task run_workload();
      int columns = 4;
      int rows = 2;
      longint point_x [5][3];
      longint point_y [5][3];
      longint point_z [5][3];
      int first_prim = prims.size();
      longint tiles = 0;
      longint span;
      longint end_cycle;
      real rate;

      for (int layer = 0; layer < 4; layer++) begin
        for (int column = 0; column <= columns; column++) begin
          for (int row = 0; row <= rows; row++) begin
            point_x[column][row] = column * (FULL_X / columns);
            point_y[column][row] = row * (FULL_Y / rows);
            if (column > 0 && column < columns) point_x[column][row] += rng.range(-1024, 1024);
            if (row > 0 && row < rows) point_y[column][row] += rng.range(-1024, 1024);
            point_z[column][row] = 24'h100000 + layer * 24'h380000 + rng.range(0, 24'h300000);
          end
        end
        for (int row = 0; row < rows; row++) begin
          for (int column = 0; column < columns; column++) begin
            tlr_triangle upper;
            tlr_triangle lower;
            if ((layer + column + row) % 2 == 0) begin
              upper = triangle(point_x[column][row], point_y[column][row], point_z[column][row],
                               point_x[column + 1][row], point_y[column + 1][row], point_z[column + 1][row],
                               point_x[column + 1][row + 1], point_y[column + 1][row + 1], point_z[column + 1][row + 1]);
              lower = triangle(point_x[column][row], point_y[column][row], point_z[column][row],
                               point_x[column + 1][row + 1], point_y[column + 1][row + 1], point_z[column + 1][row + 1],
                               point_x[column][row + 1], point_y[column][row + 1], point_z[column][row + 1]);
            end else begin
              upper = triangle(point_x[column][row], point_y[column][row], point_z[column][row],
                               point_x[column + 1][row], point_y[column + 1][row], point_z[column + 1][row],
                               point_x[column][row + 1], point_y[column][row + 1], point_z[column][row + 1]);
              lower = triangle(point_x[column + 1][row], point_y[column + 1][row], point_z[column + 1][row],
                               point_x[column + 1][row + 1], point_y[column + 1][row + 1], point_z[column + 1][row + 1],
                               point_x[column][row + 1], point_y[column][row + 1], point_z[column][row + 1]);
            end
            upper.first_edge = rng.range(0, 2);
            lower.first_edge = rng.range(0, 2);
            send_triangle(upper);
            send_triangle(lower);
          end
        end
      end

      wait_drained();
      wait_marker();
      for (int index = first_prim; index < prims.size(); index++) tiles += prims[index].tiles_tested;
      end_cycle = (last_marker_cycle > last_entry_cycle) ? last_marker_cycle : last_entry_cycle;
      span = end_cycle - prims[first_prim].capture_cycle;
      rate = real'(tiles) / real'(span);
      $display("workload: %0d primitives, %0d tiles tested, %0d entries, %0d tiles culled",
               prims.size() - first_prim, tiles, entries_since_reset, model.tiles_culled);
      $display("FIGURE lanes %0d", model.lanes);
      $display("FIGURE tiles_per_cycle %0.4f", rate);
      $display("FIGURE cycles %0d", span);
    endtask

    // ------------------------------------------------------------------------
    // Run: latency
    // ------------------------------------------------------------------------

    localparam int LATENCY_LIMIT = 16;

    int  worst_latency;
    int  direct_latency;
    int  direct_count;
    int  worst_behind;
    int  behind_count;
    int  last_latency;
    int  over_limit;
    bit  wide_edge_positive;
    bit  wide_edge_negative;

    // On an idle tiler the first quad leaves level 2 a fixed time after the
    // capture, and the table and entry stages after it are fixed too. Every
    // primitive whose first entry comes without search cost therefore has
    // the latency of the first such one, the full-screen pair included.
    task measure(tlr_triangle item, string what, bit quiet = 1'b0);
      record_t record = item.to_record();
      tlr_expect prim;
      int latency;
      longint b0 = longint'($signed(record[32:16]));
      longint b1 = longint'($signed(record[96:80]));
      if (b0 == 32768 || b1 == 32768) wide_edge_positive = 1'b1;
      if (b0 == -32768 || b1 == -32768) wide_edge_negative = 1'b1;
      send_record(record);
      prim = prims[prims.size() - 1];
      wait_drained();
      wait_marker();
      repeat (8) @(posedge vif.core_clk);
      last_latency = -1;
      if (prim.expected_count == 0) begin
        if (!quiet) $display("latency: %s sends nothing", what);
        return;
      end
      latency = int'(prim.first_cycle - prim.capture_cycle);
      if (!quiet)
        $display("latency: %s, %0d cycles, %0d entries%s", what, latency, prim.expected_count,
                 prim.direct ? "" : ", after search");
      last_latency = latency;
      if (latency > worst_latency) worst_latency = latency;

      // Counted rather than failed one by one, so that every case is measured
      if (latency > LATENCY_LIMIT) begin
        over_limit++;
        if (!quiet) $display("latency: over the limit of %0d cycles", LATENCY_LIMIT);
      end

      if (!prim.direct) return;
      direct_count++;
      if (direct_latency < 0) direct_latency = latency;
      else if (latency != direct_latency)
        fail($sformatf("%s: first entry after %0d cycles on an idle tiler, other primitives %0d",
                       what, latency, direct_latency));
    endtask

    // Each half of a full-screen pair on a cleared table, rotated so that the
    // full-width edge (b = +/-32768) is sent in edge 0 or edge 1
    task measure_full_screen(bit other_diagonal, int rotations);
      tlr_triangle half [2];
      if (!other_diagonal) begin
        half[0] = triangle(0, 0, 24'h400000, FULL_X, 0, 24'h500000, FULL_X, FULL_Y, 24'h600000);
        half[1] = triangle(0, 0, 24'h400000, FULL_X, FULL_Y, 24'h600000, 0, FULL_Y, 24'h500000);
      end else begin
        half[0] = triangle(FULL_X, 0, 24'h300000, FULL_X, FULL_Y, 24'h200000, 0, FULL_Y, 24'h300000);
        half[1] = triangle(0, 0, 24'h100000, FULL_X, 0, 24'h300000, 0, FULL_Y, 24'h300000);
      end
      for (int which = 0; which < 2; which++) begin
        for (int rotation = 0; rotation < rotations; rotation++) begin
          half[which].first_edge = rotation;
          wait_idle();
          clear_table(16'hFFFF);
          measure(half[which], $sformatf("full-screen half %0d%s, rotation %0d", which,
                                         other_diagonal ? " of the other diagonal" : "", rotation));
        end
      end
    endtask

    // One quad at each level-1 child of two level-0 children, so that every
    // child position of the search leads straight to the first quad
    task measure_search_positions(int tiler);
      wait_idle();
      set_tiler(tiler);
      clear_table(16'hFFFF);
      for (int parent = 0; parent < 2; parent++) begin
        for (int child = 0; child < 16; child++) begin
          int local_x = 24 * parent + 2 * (child % 4) + (child / 4) % 2;
          int local_y = 12 * parent + child / 4;
          int tile_x = 4 * (2 * local_x + (tiler & 1)) + 2 * (child % 2);
          int tile_y = 4 * (2 * local_y + ((tiler >> 1) & 1)) + 2 * ((child / 2) % 2);
          measure(boxed(tile_x, tile_x + 1, tile_y, tile_y + 1, 24'h200000),
                  $sformatf("tiler %0d, quad at level-1 child %0d of level-0 child %0d", tiler,
                            child, 15 * parent), 1'b1);
        end
      end
    endtask

    // The probe is a direct primitive on the first owned quad, sent in the
    // cycle after the empty one, so its wait is what the empty one costs.
    task measure_behind(tlr_triangle item, string what);
      int tile_x = 4 * (model.tiler_id & 1);
      int tile_y = 4 * ((model.tiler_id >> 1) & 1);
      tlr_expect probe;
      int latency;
      send_triangle(item);
      send_triangle(boxed(tile_x, tile_x + 1, tile_y, tile_y + 1, 24'h200000));
      probe = prims[prims.size() - 1];
      if (prims[prims.size() - 2].expected_count != 0)
        fail($sformatf("%s: the model gives %0d entries", what, prims[prims.size() - 2].expected_count));
      wait_drained();
      wait_marker();
      repeat (8) @(posedge vif.core_clk);
      if (prims[prims.size() - 2].capture_cycle + 1 != probe.capture_cycle)
        fail($sformatf("%s: probe captured %0d cycles behind", what,
                       probe.capture_cycle - prims[prims.size() - 2].capture_cycle));
      latency = int'(probe.first_cycle - probe.capture_cycle);
      behind_count++;
      if (latency > worst_behind) worst_behind = latency;
      $display("latency: %s sends nothing, the primitive behind it waits %0d cycles (%0d more than on an idle tiler)",
               what, latency, latency - direct_latency);
    endtask

    // Case file of the latency run. Every primitive is sent alone to an idle
    // tiler with a table cleared to 0xFFFF. One that makes no entry is
    // measured through the primitive sent behind it.
    task run_latency_file(string path);
      int    file;
      string line;
      string word;
      int    line_number = 0;
      int    count;

      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("cannot open %s", path));
        return;
      end
      while (!$feof(file)) begin
        line = "";
        void'($fgets(line, file));
        line_number++;
        word = "";
        count = $sscanf(line, "%s", word);
        if (count < 1 || word.len() == 0 || word[0] == "#") continue;

        if (word == "tiler") begin
          int value;
          void'($sscanf(line, "%s %d", word, value));
          wait_idle();
          set_tiler(value);
        end else if (word == "target") begin
          int width;
          int height;
          void'($sscanf(line, "%s %d %d", word, width, height));
          wait_idle();
          set_target(width, height);
        end else if (word == "tri" || word == "empty") begin
          longint x [3];
          longint y [3];
          longint z [3];
          int flags;
          int box [4];
          tlr_triangle item;
          string what;
          int case_index;
          count = $sscanf(line, "%s %d %d %h %d %d %h %d %d %h %d %d %d %d %d", word,
                          x[0], y[0], z[0], x[1], y[1], z[1], x[2], y[2], z[2], flags,
                          box[0], box[1], box[2], box[3]);
          if (count != 15) begin
            fail($sformatf("%s line %0d: %s needs 14 values", path, line_number, word));
            continue;
          end
          item = triangle(x[0], y[0], z[0], x[1], y[1], z[1], x[2], y[2], z[2]);
          item.discard   = flags[0];
          item.plane_off = flags[1];
          item.box_x0    = box[0];
          item.box_x1    = box[1];
          item.box_y0    = box[2];
          item.box_y1    = box[3];
          what = $sformatf("%s line %0d, tiler %0d", path, line_number, model.tiler_id);
          wait_idle();
          clear_table(16'hFFFF);
          case_index = prims.size();
          if (word == "tri" && !makes_entry(item.to_record()))
            fail($sformatf("%s line %0d: case makes no entry", path, line_number));
          if (makes_entry(item.to_record()))
            measure(item, what);
          else
            measure_behind(item, what);
          if (word == "empty" && prims[case_index].expected_count != 0)
            fail($sformatf("%s line %0d: expected no entry, the model gives %0d", path, line_number,
                           prims[case_index].expected_count));
        end else if (word == "expect") begin
          int tx;
          int ty;
          int expected;
          int found;
          void'($sscanf(line, "%s %d %d %d", word, tx, ty, expected));
          found = received_class(tx, ty);
          if (found != expected)
            fail($sformatf("%s line %0d: tile (%0d, %0d) class %0d, expected %0d", path, line_number,
                           tx, ty, found, expected));
        end else begin
          fail($sformatf("%s line %0d: unknown command %s", path, line_number, word));
        end
      end
      $fclose(file);
    endtask

    task run_latency();
      worst_latency = 0;
      direct_latency = -1;
      direct_count = 0;
      worst_behind = 0;
      behind_count = 0;
      over_limit = 0;
      wide_edge_positive = 1'b0;
      wide_edge_negative = 1'b0;

      for (int tiler = 0; tiler < 4; tiler += 3) begin
        wait_idle();
        set_tiler(tiler);
        measure_full_screen(1'b0, (tiler == 0) ? 2 : 1);
        measure_full_screen(1'b1, (tiler == 0) ? 2 : 1);
        clear_table(16'hFFFF);

        // Small primitives found by the search
        measure(triangle(2, 2, 24'h100000, 60, 2, 24'h100000, 2, 60, 24'h100000), "top-left corner");
        measure(triangle(FULL_X - 600, FULL_Y - 700, 24'h200000, FULL_X - 10, FULL_Y - 600, 24'h200000,
                         FULL_X - 300, FULL_Y - 20, 24'h200000), "bottom-right corner");
        begin
          tlr_triangle item = triangle(FULL_X - 600, FULL_Y - 700, 24'h300000, FULL_X - 10, FULL_Y - 600,
                                       24'h300000, FULL_X - 300, FULL_Y - 20, 24'h300000);
          item.box_x0 = 0;
          item.box_x1 = 255;
          item.box_y0 = 0;
          item.box_y1 = 127;
          measure(item, "bottom-right corner in a full box");
        end
        measure(triangle(FULL_X / 2 - 6, FULL_Y / 2 - 6, 24'h200000, FULL_X / 2 + 6, FULL_Y / 2, 24'h200000,
                         FULL_X / 2, FULL_Y / 2 + 6, 24'h200000), "centre");
      end

      // Later quads occluded: the first quad of super-tile 0 is left open, the
      // rest of super-tiles 0 and 2 is covered near, and a far primitive spans both.
      wait_idle();
      set_tiler(0);
      clear_table(16'hFFFF);
      measure(boxed(2, 3, 0, 3, 24'h100000), "occluder, quads 1 and 3");
      measure(boxed(0, 1, 2, 3, 24'h100000), "occluder, quad 2");
      measure(boxed(8, 11, 0, 3, 24'h100000), "occluder, second super-tile");
      measure(boxed(0, 11, 0, 3, 24'h800000), "later quads occluded");

      // Later quads outside
      begin
        tlr_triangle item = triangle(0, 0, 24'h400000, 160, 0, 24'h400000, 0, 160, 24'h400000);
        item.box_x0 = 0;
        item.box_x1 = 11;
        item.box_y0 = 0;
        item.box_y1 = 3;
        measure(item, "later quads outside");
      end
      begin
        tlr_triangle item = triangle(0, 0, 24'h400000, 4 * 200, 0, 24'h400000, 0, 4 * 40, 24'h400000);
        item.box_x0 = 0;
        item.box_x1 = 31;
        item.box_y0 = 0;
        item.box_y1 = 7;
        measure(item, "thin sliver in a wide box");
      end

      // Search positions at each tiler
      for (int tiler = 0; tiler < 4; tiler++) measure_search_positions(tiler);

      // Slivers and search results
      run_latency_file("tests/cases/latency.txt");

      if (!wide_edge_positive || !wide_edge_negative)
        fail("the full-screen pair did not send both b = +32768 and b = -32768");
      $display("latency: %0d primitives without search cost, all at %0d cycles", direct_count,
               direct_latency);
      if (behind_count > 0)
        $display("latency: %0d primitives behind one that sends nothing, worst %0d cycles", behind_count,
                 worst_behind);
      $display("FIGURE first_entry_cycles %0d", worst_latency);
      if (over_limit > 0)
        fail($sformatf("%0d primitives over %0d cycles to their first entry, worst %0d", over_limit,
                       LATENCY_LIMIT, worst_latency));
    endtask

    // ------------------------------------------------------------------------
    // Search for slow primitives
    // ------------------------------------------------------------------------

    // Not in the run list. Run with +test=search +seed=N +count=M and a
    // watchdog of about 0.5 us a primitive (+watchdog_us). The slowest
    // primitives are printed as lines of a case file.

    localparam int SEARCH_KEEP = 8;

    // Position near a tile, quad or super-tile boundary, or anywhere
    function longint search_anchor(longint limit);
      case (rng.range(0, 3))
        0:       return clamp(128 * longint'(rng.range(0, int'(limit / 128))) + rng.range(-5, 5), 0, limit);
        1:       return clamp(256 * longint'(rng.range(0, int'(limit / 256))) + rng.range(-5, 5), 0, limit);
        2:       return clamp(512 * longint'(rng.range(0, int'(limit / 512))) + rng.range(-5, 5), 0, limit);
        default: return longint'(rng.range(0, int'(limit)));
      endcase
    endfunction

    // Thin triangle from an apex to a short base across the long axis
    function tlr_triangle search_sliver();
      longint from_x;
      longint from_y;
      longint to_x;
      longint to_y;
      longint width = rng.range(1, 8);
      longint shift = rng.range(-4, 4);
      bit     steep;
      tlr_triangle item;

      case (rng.range(0, 3))
        0: begin
          from_x = rng.chance(50) ? 0 : rng.range(0, int'(FULL_X / 2));
          to_x   = rng.range(int'(from_x + FULL_X / 4), int'(FULL_X));
          from_y = search_anchor(FULL_Y);
          to_y   = from_y + (rng.chance(50) ? rng.range(-8, 8) : rng.range(-600, 600));
        end
        1: begin
          from_y = rng.chance(50) ? 0 : rng.range(0, int'(FULL_Y / 2));
          to_y   = rng.range(int'(from_y + FULL_Y / 4), int'(FULL_Y));
          from_x = search_anchor(FULL_X);
          to_x   = from_x + (rng.chance(50) ? rng.range(-8, 8) : rng.range(-600, 600));
        end
        2: begin
          longint length = rng.range(int'(FULL_Y / 4), int'(FULL_Y));
          longint offset = 512 * longint'(rng.range(-32, 64)) + rng.range(-6, 6);
          bit     rising = rng.chance(30);
          from_y = rng.range(0, int'(FULL_Y - length));
          to_y   = from_y + length;
          from_x = rising ? offset - from_y : from_y + offset;
          to_x   = (rising ? offset - to_y : to_y + offset) + rng.range(-8, 8);
        end
        default: begin
          from_x = rng.range(0, int'(FULL_X));
          from_y = rng.range(0, int'(FULL_Y));
          to_x   = rng.range(0, int'(FULL_X));
          to_y   = rng.range(0, int'(FULL_Y));
        end
      endcase
      from_x = clamp(from_x, 0, FULL_X);
      from_y = clamp(from_y, 0, FULL_Y);
      to_x   = clamp(to_x, 0, FULL_X);
      to_y   = clamp(to_y, 0, FULL_Y);

      // Base at the far end, or at the near end with the apex far
      if (rng.chance(30)) begin
        longint swap_x = from_x;
        longint swap_y = from_y;
        from_x = to_x;
        from_y = to_y;
        to_x   = swap_x;
        to_y   = swap_y;
      end
      steep = (to_y - from_y) * (to_y - from_y) > (to_x - from_x) * (to_x - from_x);
      if (steep)
        item = triangle(from_x, from_y, 24'h400000, clamp(to_x + shift, 0, FULL_X), to_y, 24'h400000,
                        clamp(to_x + shift + width, 0, FULL_X), to_y, 24'h400000);
      else
        item = triangle(from_x, from_y, 24'h400000, to_x, clamp(to_y + shift, 0, FULL_Y), 24'h400000,
                        to_x, clamp(to_y + shift + width, 0, FULL_Y), 24'h400000);
      item.tag = 0;
      return item;
    endfunction

    // Copy of a kept primitive with one vertex moved a little, or far
    function tlr_triangle search_variant(tlr_triangle parent);
      tlr_triangle item = triangle(parent.vx[0], parent.vy[0], 24'h400000, parent.vx[1], parent.vy[1],
                                   24'h400000, parent.vx[2], parent.vy[2], 24'h400000);
      int vertex = rng.range(0, 2);
      int reach = rng.chance(20) ? 600 : 6;
      item.vx[vertex] = clamp(item.vx[vertex] + rng.range(-reach, reach), 0, FULL_X);
      item.vy[vertex] = clamp(item.vy[vertex] + rng.range(-reach, reach), 0, FULL_Y);
      item.tag = 0;
      return item;
    endfunction

    // True when some owned tile in the clipped box is not outside
    function bit makes_entry(record_t record);
      tlr_prim prim = unpack_record(record);
      int clip_x1 = (prim.x1 < model.target_tiles_x() - 1) ? prim.x1 : model.target_tiles_x() - 1;
      int clip_y1 = (prim.y1 < model.target_tiles_y() - 1) ? prim.y1 : model.target_tiles_y() - 1;
      for (int tile_y = prim.y0; tile_y <= clip_y1; tile_y++) begin
        if (((tile_y >> 2) & 1) != ((model.tiler_id >> 1) & 1)) continue;
        for (int tile_x = prim.x0; tile_x <= clip_x1; tile_x++) begin
          if (((tile_x >> 2) & 1) != (model.tiler_id & 1)) continue;
          if (tlr_ref_model::classify(prim, tile_x, tile_y, clip_x1, clip_y1) != OUTSIDE) return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Tile of the first entry of the last primitive, as an expect line
    function string first_entry_expect();
      tlr_expect prim = prims[prims.size() - 1];
      foreach (prim.got[key]) begin
        if (prim.got_cycle[key] == prim.first_cycle) begin
          entry_t entry = prim.got[key];
          for (int index = 0; index < 8; index++) begin
            if (entry[34 + index]) begin
              int tile_x = 2 * int'(entry[6:0]) + 2 * (index / 4) + (index % 2);
              int tile_y = 2 * int'(entry[12:7]) + (index % 4) / 2;
              return $sformatf("expect %0d %0d %0d", tile_x, tile_y, entry[42 + index] ? 2 : 1);
            end
          end
        end
      end
      return "";
    endfunction

    task run_search();
      int          count = 400;
      int          measured = 0;
      int          keep_latency [SEARCH_KEEP];
      int          keep_index [SEARCH_KEEP];
      int          keep_tiler [SEARCH_KEEP];
      tlr_triangle keep_item [SEARCH_KEEP];
      string       keep_expect [SEARCH_KEEP];

      void'($value$plusargs("count=%d", count));
      worst_latency = 0;
      direct_latency = -1;
      direct_count = 0;
      over_limit = 0;
      for (int slot = 0; slot < SEARCH_KEEP; slot++) keep_latency[slot] = -1;
      wait_idle();
      set_target(8192, 4096);

      // Random slivers for the first half, then mostly variants of the
      // slowest kept so far, each on the tiler that it was kept for
      for (int index = 0; index < count; index++) begin
        int          tiler = rng.range(0, 3);
        tlr_triangle item;
        int          lowest = 0;
        int          parent = rng.range(0, SEARCH_KEEP - 1);

        if (index >= count / 2 && keep_latency[parent] >= 0 && rng.chance(75)) begin
          tiler = keep_tiler[parent];
          item = search_variant(keep_item[parent]);
        end else begin
          item = search_sliver();
        end

        if (tiler != model.tiler_id) begin
          wait_idle();
          set_tiler(tiler);
        end
        if (!makes_entry(item.to_record())) continue;
        wait_idle();
        clear_table(16'hFFFF);
        measure(item, "", 1'b1);
        measured++;

        // One kept primitive for each tile of a first entry, so that the
        // variants do not all settle on one primitive
        begin
          string entry_tile = first_entry_expect();
          bit    seen = 1'b0;
          for (int slot = 0; slot < SEARCH_KEEP; slot++) begin
            if (keep_latency[slot] >= 0 && keep_tiler[slot] == tiler && keep_expect[slot] == entry_tile) begin
              lowest = slot;
              seen = 1'b1;
            end
          end
          if (!seen)
            for (int slot = 1; slot < SEARCH_KEEP; slot++)
              if (keep_latency[slot] < keep_latency[lowest]) lowest = slot;
        end
        if (last_latency > keep_latency[lowest]) begin
          keep_latency[lowest] = last_latency;
          keep_index[lowest]   = index;
          keep_tiler[lowest]   = tiler;
          keep_item[lowest]    = item;
          keep_expect[lowest]  = first_entry_expect();
        end
      end

      $display("search: seed %0d, %0d of %0d primitives make an entry, worst %0d cycles, %0d over %0d",
               seed, measured, count, worst_latency, over_limit, LATENCY_LIMIT);
      for (int slot = 0; slot < SEARCH_KEEP; slot++) begin
        if (keep_latency[slot] < 0) continue;
        $display("# Seed %0d, primitive %0d, %0d cycles", seed, keep_index[slot], keep_latency[slot]);
        $display("tiler %0d", keep_tiler[slot]);
        $display("tri %0d %0d 400000 %0d %0d 400000 %0d %0d 400000 0 -1 -1 -1 -1", keep_item[slot].vx[0],
                 keep_item[slot].vy[0], keep_item[slot].vx[1], keep_item[slot].vy[1], keep_item[slot].vx[2],
                 keep_item[slot].vy[2]);
        $display("%s", keep_expect[slot]);
      end
    endtask

    // ------------------------------------------------------------------------
    // Run: table and queue
    // ------------------------------------------------------------------------

    // Flat or sloped depth from a few bands, so that later primitives are
    // often occluded by earlier ones
    function tlr_triangle local_primitive(int tile_x0, int tile_x1, int tile_y0, int tile_y1);
      longint band = 24'h100000 * rng.range(1, 12);
      tlr_triangle item = boxed(tile_x0, tile_x1, tile_y0, tile_y1, band,
                                band + (rng.chance(50) ? 0 : rng.range(0, 24'h80000)),
                                band + (rng.chance(50) ? 0 : rng.range(0, 24'h80000)));
      if (rng.chance(30)) begin
        longint x = 128 * tile_x0 + rng.range(0, 128 * (tile_x1 - tile_x0 + 1));
        longint y = 128 * tile_y0 + rng.range(0, 128 * (tile_y1 - tile_y0 + 1));
        item = triangle(x, y, band, x + rng.range(-600, 600), y + rng.range(0, 600), band,
                        x + rng.range(-600, 600), y - rng.range(0, 600), band + 24'h10000);
        for (int k = 0; k < 3; k++) begin
          item.vx[k] = clamp(item.vx[k], 0, FULL_X);
          item.vy[k] = clamp(item.vy[k], 0, FULL_Y);
        end
      end
      item.discard = rng.chance(5);
      return item;
    endfunction

    task run_table();
      tlr_expect column;
      longint span;
      logic [31:0] status;
      logic [31:0] taken;
      longint start;
      longint quiet_start;
      longint credits_seen;

      // Tall one-quad-wide and one-super-tile-wide columns
      for (int width = 2; width <= 4; width += 2) begin
        send_triangle(boxed(0, width - 1, 0, 127, 24'h200000));
        column = prims[prims.size() - 1];
        wait_drained();
        wait_marker();
        span = column.last_cycle - column.first_cycle + 1;
        $display("table: column %0d tiles wide, %0d entries in %0d cycles", width, column.expected_count, span);
        if (span * 4 > longint'(column.expected_count) * 5 * ((model.lanes == 2) ? 2 : 1))
          fail($sformatf("column of %0d entries took %0d cycles", column.expected_count, span));
      end
      wait_idle();
      clear_table(16'hFFFF);

      // One super-tile, one primitive a cycle
      for (int index = 0; index < 96; index++) begin
        int x0 = rng.range(0, 3);
        int y0 = rng.range(0, 3);
        send_triangle(local_primitive(x0, rng.range(x0, 3), y0, rng.range(y0, 3)));
      end
      wait_drained();

      // Single quads, the same quad and quads of one bank in turn
      for (int index = 0; index < 96; index++) begin
        int choice = rng.range(0, 5);
        case (choice)
          0: send_triangle(local_primitive(0, 1, 0, 1));
          1: send_triangle(local_primitive(2, 3, 2, 3));
          2: send_triangle(local_primitive(8, 9, 0, 1));
          3: send_triangle(local_primitive(8, 11, 8, 11));
          4: send_triangle(local_primitive(0, 3, 0, 3));
          default: send_triangle(local_primitive(0, 11, 0, 11));
        endcase
      end
      wait_drained();

      // Two super-tiles in x and y
      for (int index = 0; index < 96; index++) begin
        int x0 = rng.range(0, 15);
        int y0 = rng.range(0, 15);
        send_triangle(local_primitive(x0, rng.range(x0, 15), y0, rng.range(y0, 15)));
      end
      wait_idle();
      check_counters();

      // Queue filled behind a stalled writer
      ready_mode = READY_LOW;
      for (int index = 0; index < 300; index++) begin
        int x0 = rng.range(0, 15);
        int y0 = rng.range(0, 7);
        send_triangle(local_primitive(x0, x0, y0, y0));
      end
      start = cycle;
      while (credits > 0 || cycle - start < 200) begin
        @(posedge vif.core_clk);
        if (cycle - start > 2000) break;
      end
      if (credits != 0) fail($sformatf("%0d credits left behind a stalled writer", credits));

      // Culled records still pass the walker with the writer stalled, and each
      // returns a credit. Sending stops here until no credit has come for 200
      // cycles, so that the queue, its credits and PRIM_COUNT are read at rest.
      send_paused = 1'b1;
      quiet_start = cycle;
      credits_seen = returned_credits;
      while (cycle - quiet_start < 200) begin
        @(posedge vif.core_clk);
        if (returned_credits != credits_seen) begin
          credits_seen = returned_credits;
          quiet_start = cycle;
        end
        if (cycle - start > 20000) break;
      end
      reg_read(REG_STATUS, status);
      reg_read(REG_PRIM_COUNT, taken);
      $display("table: stalled with %0d records queued, %0d credits held, %0d taken, %0d credits returned",
               status[15:8], credits, taken, returned_credits);
      if (status[15:8] + credits !== 128)
        fail($sformatf("STATUS shows %0d records queued with %0d credits held", status[15:8], credits));
      if (status[0] !== 1'b0) fail("STATUS IDLE with a full queue");
      if (taken !== returned_credits[31:0])
        fail($sformatf("PRIM_COUNT %0d with %0d credits returned", taken, returned_credits));
      send_paused = 1'b0;
      ready_mode = READY_HIGH;
      wait_drained();

      // One record a cycle into a part-full queue
      for (int index = 0; index < 300; index++) begin
        int x0 = rng.range(0, 63);
        int y0 = rng.range(0, 31);
        send_triangle(local_primitive(x0, x0 + rng.range(0, 1), y0, y0 + rng.range(0, 1)));
      end
      wait_idle();
      check_counters();

      run_table_hazards();
    endtask

    // ------------------------------------------------------------------------
    // Run: table, quads and banks in flight
    // ------------------------------------------------------------------------

    // One quad of tiler 0 with all four tiles covered, or all four partial
    function tlr_triangle quad_covered(int qx, int qy, longint depth);
      return boxed(2 * qx, 2 * qx + 1, 2 * qy, 2 * qy + 1, depth);
    endfunction

    function tlr_triangle quad_partial(int qx, int qy, longint depth);
      longint x = 256 * longint'(qx) + 8;
      longint y = 256 * longint'(qy) + 8;
      tlr_triangle item = triangle(x, y, depth, x + 480, y, depth, x, y + 480, depth);
      item.box_x0 = 2 * qx;
      item.box_x1 = 2 * qx + 1;
      item.box_y0 = 2 * qy;
      item.box_y1 = 2 * qy + 1;
      return item;
    endfunction

    // Covered box whose depth rises by step_x a quad column and step_y a quad
    // row, so that every quad of it ends with bounds of its own
    function tlr_triangle ramp(int x0, int x1, int y0, int y1, longint depth, longint step_x,
                               longint step_y);
      longint left = 128 * longint'(x0);
      longint top = 128 * longint'(y0);
      longint width = 384 * longint'(x1 - x0 + 1);
      longint height = 384 * longint'(y1 - y0 + 1);
      tlr_triangle item = triangle(left, top, depth, left + width, top, depth + step_x * width / 256,
                                   left, top + height, depth + step_y * height / 256);
      item.box_x0 = x0;
      item.box_x1 = x1;
      item.box_y0 = y0;
      item.box_y1 = y1;
      return item;
    endfunction

    // Cycles between the entries of two primitives on one quad, or -1
    function longint entry_spacing(int first, int second, int qx, int qy);
      int key = qy * 128 + qx;
      if (!prims[first].got_cycle.exists(key) || !prims[second].got_cycle.exists(key)) return -1;
      return prims[second].got_cycle[key] - prims[first].got_cycle[key];
    endfunction

    task settle(int value);
      wait_idle();
      clear_table(value);
    endtask

    // The box of tiles 0 to 11 by 0 to 3 holds super-tiles 0 and 2 of tiler 0,
    // whose quads leave the walker in the order (0,0) (1,0) (0,1) (1,1) (4,0)
    // (5,0) (4,1) (5,1). A small primitive sent right behind it reaches the
    // table while the last of these quads are still in T2 and T3.
    task run_table_hazards();
      int big;
      logic [31:0] status;

      wait_idle();
      set_tiler(0);
      set_target(8192, 4096);

      // Newest bounds win. The covered quad follows the box's last quad in the
      // next cycle and takes the update in T3, and the partial one behind it
      // is occluded only by those new bounds. It cannot come a cycle later
      // still, because its walker slot frees only when the box has left.
      settle(16'hFFFF);
      big = prims.size();
      send_triangle(ramp(0, 11, 0, 3, 24'h600000, 24'h020000, 24'h100000));
      send_triangle(quad_covered(5, 1, 24'h400000));
      send_triangle(quad_partial(5, 1, 24'h480000));
      wait_drained();
      if (prims[big + 2].expected_count != 0) fail("bench: third primitive on quad (5,1) is not occluded");
      $display("table: quad (5,1) again %0d cycles after the box", entry_spacing(big, big + 1, 5, 1));

      // Bounds from the last-written register: same quad two groups apart
      settle(16'hFFFF);
      big = prims.size();
      send_triangle(ramp(0, 11, 0, 3, 24'h600000, 24'h020000, 24'h100000));
      send_triangle(quad_partial(4, 1, 24'h100000));
      wait_drained();
      $display("table: quad (4,1) again %0d cycles after the box", entry_spacing(big, big + 1, 4, 1));

      // An unchanged group is written back too: (4,1) keeps its bounds under
      // the box while (5,0) before it and (5,1) after it change
      settle(16'hFFFF);
      send_triangle(quad_covered(4, 1, 24'h500000));
      send_triangle(quad_partial(4, 1, 24'h010000));
      wait_drained();
      wait_marker();
      big = prims.size();
      send_triangle(boxed(0, 11, 0, 3, 24'h500000));
      send_triangle(quad_partial(4, 1, 24'h020000));
      wait_drained();
      $display("table: unchanged quad (4,1) again %0d cycles after the box", entry_spacing(big, big + 1, 4, 1));

      // A read that waits two cycles for its bank. The sliver along x + y =
      // 960 pixels meets owned quads only in (13,1), (9,5), (5,9) and (1,13),
      // which are all in bank 7. Five entries held by the writer stop the
      // table, so that the sliver's quads queue in the walker and then enter
      // T1 on consecutive cycles, and the read of (5,9) meets the writes of
      // the two quads before it.
      settle(16'hFFFF);
      send_triangle(quad_covered(5, 9, 24'h700000));
      wait_drained();
      wait_marker();
      ready_mode = READY_LOW;
      send_triangle(boxed(0, 3, 40, 43, 24'h500000));
      send_triangle(quad_covered(4, 20, 24'h500000));
      big = prims.size();
      send_triangle(triangle(3840, 0, 24'h300000, 400, 3440, 24'h300000, 440, 3480, 24'h380000));
      repeat (100) @(posedge vif.core_clk);
      ready_mode = READY_HIGH;
      wait_drained();
      if (prims[big].expected_count != 4) fail("bench: the sliver does not meet four quads");

      // A clear written while a primitive is descending, with the writer
      // stopped, waits for that primitive to leave the table
      settle(16'hFFFF);
      big = prims.size();
      send_triangle(boxed(0, 31, 0, 15, 24'h400000));
      while (!prims[big].first_seen) @(posedge vif.core_clk);
      ready_mode = READY_LOW;
      reg_write(REG_CLEAR_VALUE, 32'h0000_9000);
      reg_write(REG_COMMAND, 32'h1);
      model.clear_table();
      repeat (100) @(posedge vif.core_clk);
      reg_read(REG_STATUS, status);
      if (status[1:0] !== 2'b10)
        fail($sformatf("STATUS %08h with a clear waiting behind a primitive", status));
      ready_mode = READY_HIGH;
      wait_drained();
      for (int read = 0; read < 400 && status[1:0] !== 2'b01; read++) reg_read(REG_STATUS, status);
      if (status[1:0] !== 2'b01) fail("clear behind a primitive never finished");
      send_triangle(quad_partial(0, 0, 24'h100000));
      send_triangle(quad_partial(15, 7, 24'h100000));
      wait_idle();
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Run: back-pressure
    // ------------------------------------------------------------------------

    task run_backpressure();
      int percents [4] = '{50, 10, 90, 30};
      for (int phase = 0; phase < 4; phase++) begin
        ready_mode = READY_RANDOM;
        ready_percent = percents[phase];
        send_gap_max = (phase == 3) ? 6 : 0;
        send_random(40, -1);
        wait_drained();
        send_gap_max = 0;
      end

      // Long stalls with a full skid buffer
      for (int stall = 0; stall < 4; stall++) begin
        ready_mode = READY_HIGH;
        send_random(10, 1);
        repeat (rng.range(5, 60)) @(posedge vif.core_clk);
        ready_mode = READY_LOW;
        repeat (rng.range(50, 300)) @(posedge vif.core_clk);
      end
      ready_mode = READY_RANDOM;
      ready_percent = 20;
      wait_drained();
      ready_mode = READY_HIGH;
      wait_idle();
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Run: AHB-Lite
    // ------------------------------------------------------------------------

    task run_ahb();
      logic [31:0]  value;
      int           status;
      int           waits;
      tlr_ahb_job   job;
      logic [11:0]  read_only [5] = '{REG_CONFIG, REG_STATUS, REG_PRIM_COUNT, REG_ENTRY_COUNT, REG_CULL_COUNT};
      logic [11:0]  unmapped [6] = '{12'h024, 12'h028, 12'h0FC, 12'h100, 12'h800, 12'hFFC};

      // Reset values
      expect_read(REG_CONFIG, config_value, "CONFIG");
      expect_read(REG_TARGET, 32'h1000_2000, "TARGET reset");
      expect_read(REG_TILER, 32'h0, "TILER reset");
      expect_read(REG_CLEAR_VALUE, 32'h0000_FFFF, "CLEAR_VALUE reset");
      expect_read(REG_COMMAND, 32'h0, "COMMAND");
      expect_read(REG_STATUS, 32'h1, "STATUS idle");
      expect_read(REG_PRIM_COUNT, 32'h0, "PRIM_COUNT reset");
      expect_read(REG_ENTRY_COUNT, 32'h0, "ENTRY_COUNT reset");
      expect_read(REG_CULL_COUNT, 32'h0, "CULL_COUNT reset");

      // Access time at rest
      reg_access(1'b0, REG_TILER, 32'h0, SIZE_WORD, status, value, waits);
      $display("ahb: register read with %0d wait cycles", waits);
      if (waits > ACCESS_WAITS) fail($sformatf("register read took %0d wait cycles", waits));

      // Fields and reserved bits
      reg_write(REG_TARGET, 32'hFFFF_FFFF);
      expect_read(REG_TARGET, 32'h3FFF_3FFF, "TARGET fields");
      reg_write(REG_TARGET, 32'h0ABC_1DEF);
      expect_read(REG_TARGET, 32'h0ABC_1DEF & 32'h3FFF_3FFF, "TARGET fields");
      reg_write(REG_TILER, 32'hFFFF_FFFF);
      expect_read(REG_TILER, 32'h3, "TILER field");
      reg_write(REG_TILER, 32'h5555_5556);
      expect_read(REG_TILER, 32'h2, "TILER field");
      reg_write(REG_CLEAR_VALUE, 32'h1234_5678);
      expect_read(REG_CLEAR_VALUE, 32'h0000_5678, "CLEAR_VALUE field");
      for (int trial = 0; trial < 8; trial++) begin
        logic [31:0] pattern = rng.next();
        reg_write(REG_TARGET, pattern);
        reg_write(REG_TILER, ~pattern);
        reg_write(REG_CLEAR_VALUE, pattern ^ 32'h5A5A_A5A5);
        expect_read(REG_TARGET, pattern & 32'h3FFF_3FFF, "TARGET pattern");
        expect_read(REG_TILER, ~pattern & 32'h3, "TILER pattern");
        expect_read(REG_CLEAR_VALUE, (pattern ^ 32'h5A5A_A5A5) & 32'hFFFF, "CLEAR_VALUE pattern");
      end
      reg_write(REG_TARGET, 32'h1000_2000);
      reg_write(REG_TILER, 32'h1);
      reg_write(REG_CLEAR_VALUE, 32'hFFFF);

      // Writes to read-only registers
      foreach (read_only[index]) begin
        logic [31:0] prior_value;
        reg_read(read_only[index], prior_value);
        expect_error(1'b1, read_only[index], 32'hFFFF_FFFF, SIZE_WORD, "read-only write");
        if (read_only[index] != REG_STATUS) expect_read(read_only[index], prior_value, "read-only after write");
      end

      // COMMAND without CLEAR does nothing
      reg_write(REG_COMMAND, 32'hFFFF_FFFE);
      expect_read(REG_STATUS, 32'h1, "STATUS after COMMAND without CLEAR");
      expect_read(REG_COMMAND, 32'h0, "COMMAND reads zero");

      // Sizes, alignment and holes
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        expect_error(1'b1, REG_TILER, 32'h2, size[2:0], "size");
        expect_error(1'b0, REG_TILER, 32'h0, size[2:0], "size");
      end
      for (int offset = 1; offset < 4; offset++) begin
        expect_error(1'b1, REG_TILER + offset, 32'h2, SIZE_WORD, "unaligned");
        expect_error(1'b0, REG_TILER + offset, 32'h0, SIZE_WORD, "unaligned");
        expect_error(1'b1, REG_TILER + offset, 32'h2, 3'd0, "unaligned byte");
      end
      foreach (unmapped[index]) begin
        expect_error(1'b1, unmapped[index], 32'hFFFF_FFFF, SIZE_WORD, "unmapped");
        expect_error(1'b0, unmapped[index], 32'h0, SIZE_WORD, "unmapped");
      end
      expect_read(REG_TILER, 32'h1, "TILER after refused writes");

      // IDLE, BUSY and an unselected NONSEQ
      job = new();
      job.requests.push_back(request(1'b0, REG_TILER, 32'h0, SIZE_WORD, TRANS_IDLE));
      job.requests.push_back(request(1'b1, REG_TILER, 32'h2, SIZE_WORD, TRANS_BUSY));
      job.requests.push_back(request(1'b1, REG_TILER, 32'h3, SIZE_WORD, TRANS_NONSEQ, 1'b0));
      job.requests.push_back(request(1'b0, REG_TILER, 32'h0, SIZE_WORD, TRANS_NONSEQ));
      job.requests.push_back(request(1'b0, REG_TILER, 32'h0, SIZE_WORD, TRANS_IDLE));
      ahb_submit(job);
      if (job.results[3].status != RESP_OKAY || job.results[3].rdata !== 32'h1)
        fail($sformatf("TILER after IDLE, BUSY and unselected transfers: %0d %08h",
                       job.results[3].status, job.results[3].rdata));

      // Pipelined transfers
      job = new();
      job.requests.push_back(request(1'b1, REG_TILER, 32'h2));
      job.requests.push_back(request(1'b0, REG_TILER));
      job.requests.push_back(request(1'b1, REG_CLEAR_VALUE, 32'h0000_0123));
      job.requests.push_back(request(1'b0, REG_CLEAR_VALUE));
      job.requests.push_back(request(1'b0, 12'h030));
      job.requests.push_back(request(1'b0, REG_TILER));
      job.requests.push_back(request(1'b1, REG_TILER, 32'h0));
      job.requests.push_back(request(1'b0, REG_CONFIG));
      ahb_submit(job);
      if (job.results[0].status != RESP_OKAY || job.results[2].status != RESP_OKAY || job.results[6].status != RESP_OKAY)
        fail("pipelined writes refused");
      if (job.results[1].status != RESP_OKAY || job.results[1].rdata !== 32'h2) fail("pipelined read after write");
      if (job.results[3].status != RESP_OKAY || job.results[3].rdata !== 32'h123) fail("pipelined read of CLEAR_VALUE");
      if (job.results[4].status != RESP_ERROR) fail("pipelined unmapped read not refused");
      if (job.results[5].status != RESP_OKAY || job.results[5].rdata !== 32'h2) fail("pipelined read after ERROR");
      if (job.results[7].status != RESP_OKAY || job.results[7].rdata !== config_value) fail("pipelined CONFIG read");
      model.tiler_id = 0;
      model.clear_value = 16'h0123;

      // Clear and STATUS
      reg_write(REG_COMMAND, 32'h1);
      model.clear_table();
      reg_read(REG_STATUS, value);
      if (value[1] !== 1'b1 || value[0] !== 1'b0)
        fail($sformatf("STATUS %08h just after CLEAR, expected CLEAR_BUSY and not IDLE", value));
      for (int read = 0; read < 400 && value[1] === 1'b1; read++) begin
        reg_read(REG_STATUS, value);
        if (value[1] === 1'b1 && value[0] === 1'b1) fail("STATUS IDLE with CLEAR_BUSY");
      end
      if (value !== 32'h1) fail($sformatf("STATUS %08h after the clear", value));

      // Probes of the cleared value and traffic for the counters
      for (int index = 0; index < 8; index++) begin
        tlr_triangle probe = boxed(4 * index, 4 * index + 3, 0, 3, 24'h010000);
        probe.discard = 1'b1;
        send_triangle(probe);
      end
      send_random(30, -1);
      wait_idle();
      check_counters();

      // STATUS and counters while busy
      ready_mode = READY_LOW;
      send_random(20, 1);
      repeat (100) @(posedge vif.core_clk);
      reg_read(REG_STATUS, value);
      if (value[0] !== 1'b0) fail($sformatf("STATUS %08h IDLE behind a stalled writer", value));
      ready_mode = READY_HIGH;
      wait_idle();
      check_counters();

      // NONSEQ write, then read, in the first cycle after vif.hresetn rises
      for (int trial = 0; trial < 2; trial++) begin
        job = new();
        if (trial == 0) job.requests.push_back(request(1'b1, REG_TILER, 32'h3));
        else            job.requests.push_back(request(1'b0, REG_TILER));
        job.requests.push_back(request(1'b0, REG_TILER));
        @(posedge vif.hclk);
        hreset_pulse(job);
        if (job.results[0].status != RESP_OKAY)
          fail($sformatf("first transfer after hresetn answered %0d", job.results[0].status));
        if (job.results[0].status == RESP_OKAY && trial == 1 && job.results[0].rdata !== 32'h3)
          fail($sformatf("first read after hresetn gave %08h", job.results[0].rdata));
        if (job.results[1].status != RESP_OKAY || job.results[1].rdata !== 32'h3)
          fail($sformatf("TILER after the first write after hresetn: %0d %08h", job.results[1].status,
                         job.results[1].rdata));
      end
      reg_write(REG_TILER, 32'h0);
      reg_write(REG_CLEAR_VALUE, 32'hFFFF);
    endtask

    // ------------------------------------------------------------------------
    // Run: directed cases
    // ------------------------------------------------------------------------

    // Class of tile (tx, ty) in the entries of the last primitive: 0 outside or
    // occluded, 1 partial survivor, 2 covered survivor
    function int received_class(int tx, int ty);
      tlr_expect prim = prims[prims.size() - 1];
      int slot = (model.lanes == 8) ? (tx / 2) & 1 : 0;
      int bit_index = 4 * slot + 2 * (ty & 1) + (tx & 1);
      int key = group_key(tx, ty);
      if (!prim.got.exists(key)) return 0;
      if (!prim.got[key][34 + bit_index]) return 0;
      return prim.got[key][42 + bit_index] ? 2 : 1;
    endfunction

    // Entry key of the group that holds tile (tx, ty)
    function int group_key(int tx, int ty);
      int qx = tx / 2;
      if (model.lanes == 8) qx = qx & ~1;
      return (ty / 2) * 128 + qx;
    endfunction

    function bit received_entry(int tx, int ty, output entry_t entry);
      tlr_expect prim = prims[prims.size() - 1];
      int key = group_key(tx, ty);
      entry = '0;
      if (!prim.got.exists(key)) return 1'b0;
      entry = prim.got[key];
      return 1'b1;
    endfunction

    // A command ending in _a or _b is checked in that revision only
    function bit revision_applies(string word);
      string suffix = (word.len() > 2) ? word.substr(word.len() - 2, word.len() - 1) : "";
      if (suffix == "_a") return !model.revision_b;
      if (suffix == "_b") return model.revision_b;
      return 1'b1;
    endfunction

    task run_case_file(string path);
      int    file;
      string line;
      string word;
      int    line_number = 0;
      int    count;

      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("cannot open %s", path));
        return;
      end
      while (!$feof(file)) begin
        line = "";
        void'($fgets(line, file));
        line_number++;
        word = "";
        count = $sscanf(line, "%s", word);
        if (count < 1 || word.len() == 0 || word[0] == "#") continue;

        if (word == "tiler") begin
          int value;
          void'($sscanf(line, "%s %d", word, value));
          wait_idle();
          set_tiler(value);
        end else if (word == "target") begin
          int width;
          int height;
          void'($sscanf(line, "%s %d %d", word, width, height));
          wait_idle();
          set_target(width, height);
        end else if (word == "clear") begin
          int value;
          void'($sscanf(line, "%s %h", word, value));
          wait_idle();
          clear_table(value);
        end else if (word == "tri") begin
          longint x [3];
          longint y [3];
          longint z [3];
          int flags;
          int box [4];
          tlr_triangle item;
          count = $sscanf(line, "%s %d %d %h %d %d %h %d %d %h %d %d %d %d %d", word,
                          x[0], y[0], z[0], x[1], y[1], z[1], x[2], y[2], z[2], flags,
                          box[0], box[1], box[2], box[3]);
          if (count != 15) begin
            fail($sformatf("%s line %0d: tri needs 14 values", path, line_number));
            continue;
          end
          item = triangle(x[0], y[0], z[0], x[1], y[1], z[1], x[2], y[2], z[2]);
          item.discard   = flags[0];
          item.plane_off = flags[1];
          item.box_x0    = box[0];
          item.box_x1    = box[1];
          item.box_y0    = box[2];
          item.box_y1    = box[3];
          send_triangle(item);
        end else if (word inside {"expect", "expect_a", "expect_b"}) begin
          int tx;
          int ty;
          int expected;
          int found;
          void'($sscanf(line, "%s %d %d %d", word, tx, ty, expected));
          wait_drained();
          found = received_class(tx, ty);
          if (found != expected && revision_applies(word))
            fail($sformatf("%s line %0d: tile (%0d, %0d) class %0d, expected %0d", path, line_number,
                           tx, ty, found, expected));
        end else if (word inside {"bounds", "bounds_a", "bounds_b"}) begin
          int tx;
          int ty;
          int zmin;
          int zmax;
          entry_t entry;
          count = $sscanf(line, "%s %d %d %h %h", word, tx, ty, zmin, zmax);
          if (count != 5) begin
            fail($sformatf("%s line %0d: bounds needs 4 values", path, line_number));
            continue;
          end
          wait_drained();
          if (!revision_applies(word)) continue;
          if (!received_entry(tx, ty, entry))
            fail($sformatf("%s line %0d: no entry holds tile (%0d, %0d)", path, line_number, tx, ty));
          else if (entry[67:52] != zmin[15:0] || entry[83:68] != zmax[15:0])
            fail($sformatf("%s line %0d: tile (%0d, %0d) group bounds %04h %04h, expected %04h %04h",
                           path, line_number, tx, ty, entry[67:52], entry[83:68], zmin, zmax));
        end else if (word == "apart") begin
          int lanes;
          int tx;
          int ty;
          int expected;
          longint found;
          count = $sscanf(line, "%s %d %d %d %d", word, lanes, tx, ty, expected);
          if (count != 5) begin
            fail($sformatf("%s line %0d: apart needs 4 values", path, line_number));
            continue;
          end
          wait_drained();
          if (lanes != model.lanes) continue;
          found = entry_spacing(prims.size() - 2, prims.size() - 1, group_key(tx, ty) % 128,
                                group_key(tx, ty) / 128);
          if (found != expected)
            fail($sformatf("%s line %0d: entries on tile (%0d, %0d) %0d cycles apart, expected %0d",
                           path, line_number, tx, ty, found, expected));
        end else if (word == "wait") begin
          wait_idle();
        end else if (word == "timed") begin
          wait_drained();
          if (!prims[prims.size() - 1].timed || !prims[prims.size() - 1].complete() ||
              prims[prims.size() - 1].expected_count == 0)
            fail($sformatf("%s line %0d: primitive not timed on an idle tiler", path, line_number));
        end else begin
          fail($sformatf("%s line %0d: unknown command %s", path, line_number, word));
        end
      end
      $fclose(file);
    endtask

    // Slivers whose short left edge lies on the last sample column of a tile,
    // or a quarter pixel past it, where the tile's greatest value for that
    // edge is 0 or -32. The sweep takes every tile of a group, and the three
    // rotations put the edge in each edge slot of the record.
    task run_edge_sweep();
      int count = 0;
      wait_idle();
      set_tiler(0);
      set_target(8192, 4096);
      clear_table(16'hFFFF);
      for (int rotation = 0; rotation < 3; rotation++) begin
        for (int tile = 0; tile < 16; tile++) begin
          for (int past = 0; past < 2; past++) begin
            int super_x = 2 * (count % 16);
            int super_y = 2 * (count / 16);
            int tile_x = 4 * super_x + tile % 4;
            int tile_y = 4 * super_y + tile / 4;
            longint edge_x = 128 * longint'(tile_x) + 126 + past;
            longint centre_y = 128 * longint'(tile_y) + 64;
            tlr_triangle item = triangle(edge_x, centre_y - 16, 24'h400000, edge_x, centre_y + 16,
                                         24'h400000, edge_x + 640, centre_y, 24'h400000);
            item.first_edge = rotation;
            item.box_x0 = 4 * super_x;
            item.box_x1 = 4 * super_x + 3;
            item.box_y0 = 4 * super_y;
            item.box_y1 = 4 * super_y + 3;
            send_triangle(item);
            count++;
          end
        end
      end
      wait_idle();
    endtask

    task run_cases();
      int sizes [8][2] = '{'{1920, 1080}, '{1000, 700}, '{33, 33}, '{16383, 16383},
                           '{0, 4096}, '{8192, 0}, '{4000, 1}, '{8192, 4096}};

      run_case_file("tests/cases/geometry.txt");
      run_case_file("tests/cases/search_timing.txt");
      run_edge_sweep();
      wait_idle();
      check_counters();

      // Target sizes at every tiler ID
      for (int index = 0; index < 8; index++) begin
        wait_idle();
        set_target(sizes[index][0], sizes[index][1]);
        set_tiler(index % 4);
        clear_table(rng.range(0, 16'hFFFF));
        send_triangle(triangle(0, 0, 24'h800000, FULL_X, 0, 24'h800000, 0, FULL_Y, 24'h800000));
        send_triangle(triangle(FULL_X, 0, 24'h700000, FULL_X, FULL_Y, 24'h700000, 0, FULL_Y, 24'h700000));
        begin
          tlr_triangle item = random_triangle(2);
          item.box_x0 = rng.range(0, 255);
          item.box_x1 = 255;
          item.box_y0 = rng.range(0, 127);
          item.box_y1 = 127;
          send_triangle(item);
        end
        send_random(12, -1);
      end
      wait_idle();
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Run: resets
    // ------------------------------------------------------------------------

    // Near quad whose zmax a repeated clear would undo
    task tighten_probe();
      send_triangle(boxed(0, 1, 0, 1, 24'h200000));
      wait_drained();
      wait_marker();
    endtask

    task check_probe();
      tlr_triangle probe = boxed(0, 1, 0, 1, 24'h0);
      probe.discard = 1'b1;
      send_triangle(probe);
      wait_drained();
      wait_marker();
    endtask

    // Register transfer cut by a core reset 'step' core periods after its
    // address phase starts. With 'behind' it follows a TILER read directly
    // and waits for that read's acknowledge to fall. Negative steps reach the
    // slave while it still sees the core out of reset.
    task core_reset_in_transfer(int step, bit write, bit behind = 1'b0);
      tlr_ahb_job   job = new();
      logic [31:0]  prior_value = 32'h0000_C000 + step;
      logic [31:0]  value;
      realtime      start;
      int           last;

      reg_write(REG_CLEAR_VALUE, prior_value);
      reg_write(REG_COMMAND, 32'h1);
      model.clear_table();
      tighten_probe();

      if (behind) job.requests.push_back(request(1'b0, REG_TILER));
      job.requests.push_back(write ? request(1'b1, REG_CLEAR_VALUE, 32'h0000_ABCD) : request(1'b0, REG_CLEAR_VALUE));
      last = job.requests.size() - 1;
      @(posedge vif.hclk);
      #(0.1);
      start = $realtime + hclk_period_ns - 0.1;
      fork
        ahb_submit(job);
        begin
          #(start + (real'(step) + 0.37) * core_period_ns - $realtime);
          core_reset_pulse();
        end
      join
      if (job.start_time - start > 0.01) fail("bench: transfer cut by a core reset started late");

      if (behind && job.results[0].status != RESP_OKAY && job.results[0].status != RESP_ERROR)
        fail($sformatf("first of two transfers cut by core reset at step %0d answered %0d", step,
                       job.results[0].status));
      if (job.results[last].status == RESP_OKAY) begin
        if (!write && job.results[last].rdata !== prior_value)
          fail($sformatf("read cut by core reset at step %0d returned %08h, expected %08h",
                         step, job.results[last].rdata, prior_value));
      end else if (job.results[last].status != RESP_ERROR) begin
        fail($sformatf("transfer cut by core reset at step %0d answered %0d", step, job.results[last].status));
      end
      recover_core(1'b1);
      reg_read(REG_CLEAR_VALUE, value);
      if (value !== 32'h0000_FFFF)
        fail($sformatf("CLEAR_VALUE %08h after a write cut by core reset at step %0d", value, step));
      check_probe();
    endtask

    // Core reset of the minimum length whose start is swept over a TARGET
    // write, from well before the write raises its request to just after.
    // A write that ends in ERROR must never be done, and one that starts its
    // reset less than a core period after the request cannot have been seen
    // by the core and must end in ERROR. A shorter reset lets the core serve
    // a request that the slave has already ended with ERROR.
    task core_reset_on_write(real offset_ns);
      tlr_ahb_job   job = new();
      realtime      start;
      logic [31:0]  value;
      int           lead;

      job.requests.push_back(request(1'b1, REG_TARGET, 32'h0123_0456));
      lead = int'($ceil((0.2 - offset_ns) / hclk_period_ns));
      if (lead < 0) lead = 0;
      @(posedge vif.hclk);
      #(0.1);
      start = $realtime + real'(lead + 1) * hclk_period_ns - 0.1;
      fork
        begin
          repeat (lead) @(posedge vif.hclk);
          #(0.1);
          ahb_submit(job);
        end
        begin
          #(start + 2.0 * hclk_period_ns + offset_ns - $realtime);
          core_reset_pulse();
        end
      join
      if (job.start_time - start > 0.01) fail("bench: write cut by a core reset started late");

      if (job.results[0].status != RESP_ERROR && job.results[0].status != RESP_OKAY)
        fail($sformatf("TARGET write cut by a core reset at %0.2f ns answered %0d", offset_ns,
                       job.results[0].status));
      if (job.results[0].status != RESP_ERROR && offset_ns >= -2.0 && offset_ns <= 1.0)
        fail($sformatf("TARGET write with a core reset %0.2f ns from its request was not refused", offset_ns));
      wait_core_access(value);
      wait_initial_credits();
      repeat (20) @(posedge vif.hclk);
      reg_read(REG_TARGET, value);
      if (job.results[0].status == RESP_ERROR && value !== 32'h1000_2000)
        fail($sformatf("TARGET %08h after a write ended with ERROR, core reset at %0.2f ns", value, offset_ns));
      if (value !== 32'h1000_2000 && value !== 32'h0123_0456)
        fail($sformatf("TARGET %08h after a write cut by a core reset", value));
      model.reset_registers();
      model.target_word = value;
    endtask

    // Transfers back to back from the first fabric cycle after a core reset.
    // They end in ERROR while the fabric side sees the core in reset, and from
    // the first OKAY on each is done once, with its own data.
    task traffic_after_core_reset();
      tlr_ahb_job   job = new();
      logic [31:0]  tiler_value = 32'h0;
      logic [31:0]  clear_value = 32'h0000_FFFF;
      int           first_okay = -1;
      realtime      released;

      for (int index = 0; index < 10; index++) begin
        job.requests.push_back(request(1'b1, REG_TILER, (index % 3) + 1));
        job.requests.push_back(request(1'b0, REG_TILER));
        job.requests.push_back(request(1'b1, REG_CLEAR_VALUE, 32'h0000_7700 + index));
        job.requests.push_back(request(1'b0, REG_CLEAR_VALUE));
      end
      core_reset_pulse();
      released = $realtime;
      ahb_submit(job);
      if (job.start_time - released > hclk_period_ns)
        fail("bench: transfers after the core reset started late");

      foreach (job.results[index]) begin
        ahb_request_t item = job.requests[index];
        ahb_result_t  result = job.results[index];
        if (result.status == RESP_ERROR) begin
          if (first_okay >= 0)
            fail($sformatf("transfer %0d after the core reset ended in ERROR after an OKAY", index));
          continue;
        end
        if (result.status != RESP_OKAY) begin
          fail($sformatf("transfer %0d after the core reset answered %0d", index, result.status));
          continue;
        end
        if (first_okay < 0) first_okay = index;
        if (item.write && item.address == REG_TILER) tiler_value = item.wdata;
        else if (item.write) clear_value = item.wdata;
        else if (item.address == REG_TILER && result.rdata !== tiler_value)
          fail($sformatf("TILER read %0d after the core reset gave %08h, expected %08h", index,
                         result.rdata, tiler_value));
        else if (item.address == REG_CLEAR_VALUE && result.rdata !== clear_value)
          fail($sformatf("CLEAR_VALUE read %0d after the core reset gave %08h, expected %08h", index,
                         result.rdata, clear_value));
      end
      $display("resets: first OKAY at transfer %0d after the core reset", first_okay);
      if (first_okay < 0) fail("no transfer done after the core reset");
      if (first_okay == 0) fail("transfer in the first cycle after the core reset was not refused");
      model.tiler_id = tiler_value;
      model.clear_value = clear_value;
      wait_initial_credits();
    endtask

    // Waits for a rising edge of vif.hclk that falls in the given quarter of
    // the core clock period. The ratio of the clocks gives four such phases.
    task wait_hclk_phase(int quarter);
      real first_rise = core_period_ns - $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
      for (int edge_count = 0; edge_count < 8; edge_count++) begin
        real offset;
        @(posedge vif.hclk);
        offset = $realtime - first_rise;
        offset = offset - core_period_ns * $floor(offset / core_period_ns);
        if (int'($floor(4.0 * offset / core_period_ns)) == quarter) return;
      end
    endtask

    // Register transfer cut by vif.hresetn 'step' vif.hclk cycles after its
    // address phase, which starts in the given quarter of the core period
    task hreset_in_transfer(int step, bit write, int quarter = 0);
      tlr_ahb_job   job = new();
      tlr_ahb_job   first = new();
      logic [31:0]  prior_value = 32'h0000_C100 + step;
      logic [31:0]  tiler_value = 32'h1 + (step % 3);
      logic [31:0]  value;

      reg_write(REG_CLEAR_VALUE, prior_value);
      reg_write(REG_TILER, tiler_value);
      reg_write(REG_COMMAND, 32'h1);
      model.clear_table();
      tighten_probe();

      job.requests.push_back(write ? request(1'b1, REG_CLEAR_VALUE, 32'h0000_5678) : request(1'b0, REG_CLEAR_VALUE));
      first.requests.push_back(request(1'b0, REG_TILER));
      wait_hclk_phase(quarter);
      #(0.1);
      fork
        ahb_submit(job);
        begin
          while (!job.started) #(0.1);
          #(job.start_time + real'(step) * hclk_period_ns + 0.1 - $realtime);
          hreset_pulse(first);
        end
      join

      if (job.results[0].status == RESP_OKAY && !write && job.results[0].rdata !== prior_value)
        fail($sformatf("read cut by hresetn at step %0d returned %08h", step, job.results[0].rdata));
      if (job.results[0].status == RESP_ERROR || job.results[0].status == RESP_TIMEOUT)
        fail($sformatf("transfer cut by hresetn at step %0d answered %0d", step, job.results[0].status));
      if (first.results[0].status != RESP_OKAY || first.results[0].rdata !== tiler_value)
        fail($sformatf("first read after hresetn answered %0d with %08h", first.results[0].status,
                       first.results[0].rdata));
      reg_read(REG_CLEAR_VALUE, value);
      if (write) begin
        if (value !== prior_value && value !== 32'h5678)
          fail($sformatf("CLEAR_VALUE %08h after a write cut by hresetn", value));
        if (job.results[0].status == RESP_OKAY && value !== 32'h5678)
          fail("write completed before hresetn did not take effect");
        model.clear_value = value;
      end else if (value !== prior_value) begin
        fail($sformatf("CLEAR_VALUE %08h after a read cut by hresetn", value));
      end
      check_probe();
    endtask

    task run_resets();
      logic [31:0] value;
      int status;
      int waits;

      // Core reset alone in mid-traffic, with a register access running
      for (int trial = 0; trial < 3; trial++) begin
        set_tiler(trial);
        reg_write(REG_TARGET, 32'h0800_1000);
        clear_table(16'hFFFF);
        ready_mode = READY_RANDOM;
        ready_percent = 60;
        send_random(60, -1);
        repeat (rng.range(20, 400)) @(posedge vif.core_clk);
        #(rng.range(0, 900) / 1000.0);
        fork
          core_reset_pulse();
          begin
            for (int read = 0; read < 6; read++) begin
              reg_access(1'b0, REG_TILER, 32'h0, SIZE_WORD, status, value, waits);
              if (status == RESP_OKAY && value !== trial && value !== 0)
                fail($sformatf("TILER read %08h around a core reset", value));
            end
          end
        join
        ready_mode = READY_HIGH;
        recover_core(1'b0);
        clear_table(16'hFFFF);
        send_random(20, -1);
        wait_idle();
        check_counters();
      end

      // vif.hresetn alone in mid-traffic: the core keeps tiling
      set_tiler(2);
      clear_table(16'h8000);
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      send_random(60, -1);
      repeat (rng.range(50, 200)) @(posedge vif.core_clk);
      fork
        begin
          repeat (rng.range(2, 6)) @(posedge vif.hclk);
          hreset_pulse();
        end
        begin
          reg_access(1'b0, REG_STATUS, 32'h0, SIZE_WORD, status, value, waits);
          if (status == RESP_ERROR || status == RESP_TIMEOUT)
            fail($sformatf("STATUS read cut by hresetn answered %0d", status));
        end
      join
      reg_access(1'b0, REG_TILER, 32'h0, SIZE_WORD, status, value, waits);
      if (status != RESP_OKAY || value !== 32'h2) fail($sformatf("TILER %08h after hresetn", value));
      ready_mode = READY_HIGH;
      wait_idle();
      expect_read(REG_CLEAR_VALUE, 32'h8000, "CLEAR_VALUE after hresetn");
      check_counters();

      // Both resets in mid-traffic
      ready_mode = READY_RANDOM;
      send_random(40, -1);
      repeat (rng.range(20, 200)) @(posedge vif.core_clk);
      @(posedge vif.hclk);
      fork
        core_reset_pulse();
        hreset_pulse();
      join
      ready_mode = READY_HIGH;
      recover_core(1'b0);
      clear_table(16'hFFFF);
      send_random(20, -1);
      wait_idle();
      check_counters();

      // Each reset in each cycle of a transfer
      for (int step = -2; step < 16; step++) begin
        core_reset_in_transfer(step, step % 2 == 0);
        core_reset_in_transfer(step, step % 2 != 0);
      end
      for (int step = 4; step < 20; step += 2) begin
        core_reset_in_transfer(step, step % 4 == 0, 1'b1);
      end
      for (int quarter = 0; quarter < 4; quarter++) begin
        for (int step = 0; step < 7; step++) begin
          hreset_in_transfer(step, 1'b1, quarter);
          hreset_in_transfer(step, 1'b0, quarter);
        end
      end

      // Core reset at its minimum length around a write's request, and the
      // transfers that follow a core reset
      for (real offset = -(CORE_RESET_NS + 3.0 * hclk_period_ns); offset < 1.6; offset += 0.45)
        core_reset_on_write(offset);
      set_target(8192, 4096);
      traffic_after_core_reset();
      traffic_after_core_reset();
      wait_idle();
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Run: end marker
    // ------------------------------------------------------------------------

    task run_endmarker();
      logic [31:0] status;
      longint markers_before;
      tlr_triangle hidden;

      // One primitive, one marker
      markers_before = markers_received;
      send_triangle(boxed(0, 7, 0, 7, 24'h400000));
      wait_idle();
      if (markers_received != markers_before + 1)
        fail($sformatf("%0d end markers for one primitive", markers_received - markers_before));

      // A primitive with no entries after one with entries
      markers_before = markers_received;
      send_triangle(boxed(0, 7, 8, 15, 24'h300000));
      hidden = boxed(0, 7, 8, 15, 24'h600000);
      send_triangle(hidden);
      begin
        tlr_triangle outside = boxed(200, 100, 0, 3, 24'h100000);
        send_triangle(outside);
      end
      wait_idle();
      if (prims[prims.size() - 2].expected_count != 0) fail("bench: hidden primitive has entries");
      if (markers_received != markers_before + 1)
        fail($sformatf("%0d end markers for a primitive followed by empty ones", markers_received - markers_before));

      // An empty primitive alone owes nothing
      markers_before = markers_received;
      send_triangle(boxed(0, 7, 8, 15, 24'h700000));
      wait_idle();
      if (markers_received != markers_before) fail("end marker after a primitive with no entries");

      // Marker held by the writer: IDLE stays low until it is taken
      hold_markers = 1'b1;
      send_triangle(boxed(16, 23, 0, 7, 24'h400000));
      wait_drained();
      repeat (20) @(posedge vif.core_clk);
      for (int read = 0; read < 4; read++) begin
        reg_read(REG_STATUS, status);
        if (status[0] !== 1'b0) fail("STATUS IDLE before the end marker was taken");
      end
      if (open_prim < 0) fail("primitive closed while its marker was held");
      if (vif.bin_valid !== 1'b1 || vif.bin_data[51] !== 1'b1) fail("no end marker waiting");
      hold_markers = 1'b0;
      wait_idle();

      // Primitives spaced so that the tiler runs dry between them
      for (int index = 0; index < 6; index++) begin
        markers_before = markers_received;
        send_random(1, 0);
        wait_drained();
        repeat (60) @(posedge vif.core_clk);
        if (prims[prims.size() - 1].expected_count > 0 && markers_received != markers_before + 1)
          fail("no end marker after the tiler ran dry");
      end

      // Back-to-back primitives close with one marker, with any in between
      markers_before = markers_received;
      send_random(40, -1);
      wait_idle();
      $display("endmarker: %0d markers for 40 primitives sent together", markers_received - markers_before);
      if (markers_received == markers_before) fail("no end marker after primitives sent together");

      // A marker is not owed across a core reset
      ready_mode = READY_LOW;
      send_triangle(boxed(0, 15, 0, 15, 24'h080000));
      repeat (100) @(posedge vif.core_clk);
      core_reset_pulse();
      ready_mode = READY_HIGH;
      markers_before = markers_received;
      recover_core(1'b0);
      clear_table(16'hFFFF);
      repeat (100) @(posedge vif.core_clk);
      if (markers_received != markers_before) fail("end marker after a core reset");
      wait_idle();
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Run: random traffic
    // ------------------------------------------------------------------------

    task run_random();
      for (int round = 0; round < 6; round++) begin
        wait_idle();
        if (rng.chance(60)) set_tiler(rng.range(0, 3));
        if (rng.chance(40)) set_target(rng.range(0, 8192 + 200), rng.range(0, 4096 + 100));
        else set_target(8192, 4096);
        if (rng.chance(70)) clear_table(rng.chance(50) ? 16'hFFFF : rng.range(0, 16'hFFFF));
        ready_mode = rng.chance(50) ? READY_HIGH : READY_RANDOM;
        ready_percent = rng.range(20, 95);
        send_gap_max = rng.chance(50) ? 0 : rng.range(1, 10);
        send_random(rng.range(40, 80), -1);
      end
      ready_mode = READY_HIGH;
      send_gap_max = 0;
      wait_idle();
      check_counters();
    endtask


    // ------------------------------------------------------------------------
    // Run: discard draws
    // ------------------------------------------------------------------------

    // Counts pairs of primitives that left entries on one group 1 or 2 cycles
    // apart, by the order of discard and opaque draws. With vif.bin_ready high
    // the entry spacing is the spacing of the groups in the table.
    task count_discard_pairs(int first, output int pairs [2][2][2]);
      foreach (pairs[order, later, gap]) pairs[order][later][gap] = 0;
      for (int index = first; index < prims.size(); index++) begin
        for (int other = index + 1; other < prims.size() && other <= index + 3; other++) begin
          foreach (prims[other].got_cycle[key]) begin
            longint gap;
            if (!prims[index].got_cycle.exists(key)) continue;
            gap = prims[other].got_cycle[key] - prims[index].got_cycle[key];
            if (gap == 1 || gap == 2)
              pairs[prims[index].discard][prims[other].discard][gap - 1]++;
          end
        end
      end
    endtask

    function tlr_triangle mixed_primitive(int tile_x0, int tile_x1, int tile_y0, int tile_y1);
      tlr_triangle item = local_primitive(tile_x0, tile_x1, tile_y0, tile_y1);
      item.discard = rng.chance(50);
      return item;
    endfunction

    // A box over part of super-tiles 0 and 2, and one or two one-quad draws on
    // its last groups, which reach the table one and two cycles behind them.
    // Each box lies in front of the last, so that it is not occluded.
    task send_mixed_burst(int index);
      longint depth = 24'hF00000 - 24'h018000 * index + rng.range(0, 24'h020000);
      tlr_triangle box = boxed(0, rng.range(9, 11), 0, rng.range(1, 3), depth);
      box.discard = rng.chance(50);
      send_triangle(box);
      repeat (rng.range(1, 2)) begin
        int qx = rng.range(4, 5);
        int qy = rng.range(0, (box.box_y1 >= 2) ? 1 : 0);
        longint near = clamp(depth + rng.range(-24'h100000, 24'h060000), 0, 24'hFFFFFF);
        tlr_triangle item = rng.chance(50) ? quad_covered(qx, qy, near) : quad_partial(qx, qy, near);
        item.discard = rng.chance(50);
        send_triangle(item);
      end
    endtask

    task run_discard();
      int first;
      int pairs [2][2][2];
      longint kept;
      longint kept_before;

      $display("discard: revision %s", model.revision_c ? "C" : model.revision_b ? "B" : "A");
      run_case_file("tests/cases/discard.txt");
      if (model.revision_b) begin
        foreach (model.zmax_kept[bank]) begin
          if (model.zmax_kept[bank] == 0)
            fail($sformatf("bench: no discard tile inside every edge kept its zmax in bank %0d", bank));
        end
      end

      // Discard and opaque draws mixed, one a cycle, on the eight banks of
      // super-tiles 0 and 2
      wait_idle();
      set_tiler(0);
      set_target(8192, 4096);
      clear_table(16'hFFFF);
      first = prims.size();
      kept_before = 0;
      foreach (model.zmax_kept[bank]) kept_before += model.zmax_kept[bank];
      for (int index = 0; index < 150; index++) send_mixed_burst(index);
      wait_drained();
      count_discard_pairs(first, pairs);
      for (int gap = 0; gap < 2; gap++) begin
        $display("discard: entries on one group at spacing %0d, opaque then discard %0d, discard then opaque %0d, both discard %0d",
                 gap + 1, pairs[0][1][gap], pairs[1][0][gap], pairs[1][1][gap]);
        if (pairs[0][1][gap] == 0 || pairs[1][0][gap] == 0)
          fail($sformatf("bench: no opaque and discard pair at spacing %0d in each order", gap + 1));
      end

      // Mixed draws under back-pressure, then spread over the target
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      for (int index = 0; index < 120; index++) begin
        int x0 = rng.range(0, 11);
        int y0 = rng.range(0, 3);
        send_triangle(mixed_primitive(x0, rng.range(x0, 11), y0, rng.range(y0, 3)));
      end
      wait_drained();
      send_gap_max = 3;
      for (int index = 0; index < 60; index++) begin
        tlr_triangle item = random_triangle(rng.chance(60) ? 0 : rng.range(1, 3));
        item.discard = rng.chance(40);
        send_triangle(item);
      end
      ready_mode = READY_HIGH;
      send_gap_max = 0;
      wait_idle();
      check_counters();

      kept = -kept_before;
      foreach (model.zmax_kept[bank]) kept += model.zmax_kept[bank];
      $display("discard: mixed traffic, %0d discard tiles inside every edge kept a zmax that they lie in front of", kept);
      if (model.revision_b && kept == 0) fail("bench: mixed traffic kept no zmax");

      // Every tile position of a group, last so that the mixed traffic above
      // keeps its stimulus
      run_case_file("tests/cases/discard_tiles.txt");
      wait_idle();
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Run: CLEAR at the end of a clear
    // ------------------------------------------------------------------------

    localparam int CLEAR_WORDS       = 256;
    localparam int CLEAR_WAIT_CYCLES = 2000;
    localparam int APERTURE_PS       = 100;
    localparam int ACK_SETTLE_HCLK   = 3;
    localparam int POLL_HCLK         = 8;
    localparam int PACING_SHIFTS     = 11;
    localparam int SWEEP_MIN_POINTS  = 20;
    localparam int SWEEP_MAX_POINTS  = 40;
    localparam int QUEUED_POINTS     = 5;
    localparam int STATUS_MIN_POINTS = 6;
    localparam int STATUS_MAX_POINTS = 16;
    localparam int RESET_MIN_POINTS  = 8;
    localparam int RESET_MAX_POINTS  = 16;
    localparam int EARLY_HRESET      = -1000;

    longint        core_ps;
    longint        hclk_ps;
    longint        hclk_origin_ps;
    longint        cycle_origin_ps;
    longint        cycle_origin;

    // The point under way. Cycles are counted from E, the end cycle of the
    // first clear, and windows hold the cycles in which the core can have
    // performed a transfer.
    bit            point_active;
    clear_point_t  point_kind;
    int            point_number;
    int            first_value;
    int            second_value;
    longint        first_issue_ps;
    longint        first_start_ps;
    longint        end_ps;
    longint        clear_issue_ps;
    int            clear_first;
    int            clear_last;
    int            clear_phase;
    int            value_first;
    int            value_last;
    tlr_clear_log  clear_logs [$];
    status_poll_t  polls [$];
    bit            new_clear_told;

    // Tallies
    int            start_latency;
    int            sweep_hits [5][4];
    int            straddles [4];
    int            sweep_points;
    int            merged_count;
    int            new_count;
    int            window_merged [string];
    int            window_new [string];
    int            queued_points;
    int            status_hits [5];
    int            stopped_words [3];
    int            hreset_performed;
    int            hreset_dropped;
    int            hreset_place [3];

    static function longint to_ps(real time_ns);
      return longint'($floor(time_ns * 1000.0 + 0.5));
    endfunction

    function longint now_ps();
      return to_ps($realtime);
    endfunction

    static function longint floor_div(longint value, longint step);
      longint quotient = value / step;
      if (value % step != 0 && ((value < 0) != (step < 0))) quotient--;
      return quotient;
    endfunction

    // First fabric clock edge at or after at_ps
    function longint hclk_edge_after(longint at_ps);
      return hclk_origin_ps - floor_div(hclk_origin_ps - at_ps, hclk_ps) * hclk_ps;
    endfunction

    // Bench cycle number of the core clock edge at at_ps
    function longint cycle_at(longint at_ps);
      return cycle_origin + floor_div(at_ps - cycle_origin_ps, core_ps);
    endfunction

    // Cycle that holds at_ps, counted from E. A word written on the clock
    // edge at at_ps belongs to the cycle before.
    function int cycle_of(longint at_ps);
      return int'(floor_div(at_ps - end_ps, core_ps));
    endfunction

    static function string cycle_text(int index);
      return (index < 0) ? $sformatf("E-%0d", -index) : $sformatf("E+%0d", index);
    endfunction

    function string window_text(int first, int last);
      return (first == last) ? cycle_text(first) : {cycle_text(first), " or ", cycle_text(last)};
    endfunction

    function string point_name();
      if (clear_issue_ps == 0)
        return $sformatf("clear_end: first CLEAR issued at %0.3f ns, point %0d", real'(first_issue_ps) / 1000.0,
                         point_number);
      if (point_kind == CLEAR_STATUS)
        return $sformatf("clear_end: STATUS read at %s (issued at %0.3f ns, point %0d)",
                         window_text(clear_first, clear_last), real'(clear_issue_ps) / 1000.0, point_number);
      return $sformatf("clear_end: CLEAR performed at %s (issued at %0.3f ns, point %0d)",
                       window_text(clear_first, clear_last), real'(clear_issue_ps) / 1000.0, point_number);
    endfunction

    // A wait that has run out ends the run at once
    function void point_stop(string what);
      fail(what);
      finish_run();
    endfunction

    // Cycles, counted from the cycle that starts at reference_ps, in which the
    // core can perform a transfer whose address phase starts at start_ps. A
    // read raises its request at the end of its address phase and a write one
    // fabric cycle later. The core performs it in the cycle after the second
    // synchronizer flop has taken it, and a request that rises within
    // APERTURE_PS of a core clock edge may be taken there or at the next edge.
    // The phase is the quarter of the core period in which the request rises.
    function void perform_window(longint start_ps, bit write, longint reference_ps, output int first,
                                 output int last, output int phase);
      longint rise = start_ps + (write ? 2 : 1) * hclk_ps;
      longint rise_cycle = floor_div(rise - reference_ps, core_ps);
      longint after = rise - reference_ps - rise_cycle * core_ps;
      first = int'(rise_cycle) + 2;
      last  = first;
      if (after < APERTURE_PS) first--;
      if (core_ps - after < APERTURE_PS) last++;
      phase = int'(4 * after / core_ps);
    endfunction

    // ------------------------------------------------------------------------
    // Timed transfers
    // ------------------------------------------------------------------------

    // First edge on which a transfer finds the acknowledge of the one before
    // fallen, so that its request rises when perform_window says
    function longint free_edge();
      longint settled = to_ps(last_transfer_end) + ACK_SETTLE_HCLK * hclk_ps;
      longint soon = now_ps() + 200;
      return hclk_edge_after((settled > soon) ? settled : soon);
    endfunction

    // The address phase starts on the fabric clock edge at edge_ps
    task issue_at(tlr_ahb_job job, longint edge_ps);
      if (edge_ps < free_edge())
        fail($sformatf("bench: transfer planned at %0.3f ns too soon", real'(edge_ps) / 1000.0));
      while (now_ps() < edge_ps - hclk_ps) @(posedge vif.hclk);
      #(0.1);
      ahb_jobs.push_back(job);
      while (!job.done) @(posedge vif.hclk);
      if (to_ps(job.start_time) != edge_ps)
        fail($sformatf("bench: transfer planned at %0.3f ns started at %0.3f ns", real'(edge_ps) / 1000.0,
                       job.start_time));
    endtask

    task timed_write(logic [11:0] address, logic [31:0] data, longint edge_ps);
      tlr_ahb_job job = new();
      job.requests.push_back(request(1'b1, address, data));
      issue_at(job, edge_ps);
      if (job.results[0].status != RESP_OKAY)
        fail($sformatf("write of %08h to %03h answered %0d", data, address, job.results[0].status));
    endtask

    task poll_status(longint edge_ps = 0);
      tlr_ahb_job   job = new();
      status_poll_t poll;
      poll.start_ps = (edge_ps == 0) ? free_edge() : edge_ps;
      poll.timed    = 1'b1;
      poll.quiet    = open_prim < 0 && all_complete() && send_queue.size() == 0 && next_capture == prims.size();
      job.requests.push_back(request(1'b0, REG_STATUS));
      issue_at(job, poll.start_ps);
      poll.status = job.results[0].status;
      poll.value  = job.results[0].rdata;
      polls.push_back(poll);
      if (poll.status != RESP_OKAY) fail($sformatf("STATUS read answered %0d", poll.status));
      else if (poll.value[1:0] === 2'b11) fail($sformatf("STATUS %08h, IDLE and CLEAR_BUSY together", poll.value));
    endtask

    // ------------------------------------------------------------------------
    // Waits, each ended by a watchdog that names the point
    // ------------------------------------------------------------------------

    task wait_point_drained(string what);
      longint start = cycle;
      while (send_queue.size() > 0 || next_capture < prims.size() || !all_complete() || open_prim >= 0) begin
        @(posedge vif.core_clk);
        if (cycle - start > 4 * CLEAR_WAIT_CYCLES) begin
          report_missing();
          point_stop($sformatf("%s: entries or end marker still outstanding after %0d cycles", what, cycle - start));
        end
      end
    endtask

    task wait_point_idle(string what);
      logic [31:0] status;
      longint      start;
      wait_point_drained(what);
      repeat (4) @(posedge vif.core_clk);
      start = cycle;
      forever begin
        longint read_cycle = cycle;
        longint captured = captured_since_reset;
        reg_read(REG_STATUS, status);
        if (status === 32'h1) begin
          if (captured == captured_since_reset && send_queue.size() == 0) timing.settle(read_cycle);
          return;
        end
        if (cycle - start > CLEAR_WAIT_CYCLES)
          point_stop($sformatf("%s: STATUS still %08h after %0d cycles", what, status, cycle - start));
      end
    endtask

    // Clears logged since the point began, each from word 0 on consecutive
    // core clock edges
    function void read_clear_log();
      tlr_clear_log run;
      clear_logs.delete();
      foreach (access.clear_writes[index]) begin
        clear_write_t item = access.clear_writes[index];
        if (clear_logs.size() > 0) begin
          run = clear_logs[clear_logs.size() - 1];
          if (run.words < CLEAR_WORDS && item.word == run.words &&
              item.at_ps == run.first_ps + longint'(run.words) * core_ps) begin
            run.value[item.word] = item.value;
            run.uniform = run.uniform && item.uniform;
            run.words++;
            continue;
          end
        end
        if (item.word != 0) begin
          fail($sformatf("clear wrote word %0d out of order at %0.3f ns", item.word, real'(item.at_ps) / 1000.0));
          continue;
        end
        run = new(item.at_ps);
        run.value[0] = item.value;
        run.uniform  = item.uniform;
        run.words    = 1;
        clear_logs.push_back(run);
      end
    endfunction

    // Cycle in which the new clear wrote word 0, its end cycle and its words
    function int new_clear_start();
      if (clear_logs.size() < 2) return 0;
      return cycle_of(clear_logs[1].first_ps) - 1;
    endfunction

    function int new_clear_end();
      if (clear_logs.size() < 2) return 0;
      return new_clear_start() + CLEAR_WORDS;
    endfunction

    function int new_clear_words();
      if (clear_logs.size() < 2) return 0;
      return clear_logs[1].words;
    endfunction

    task wait_first_clear();
      longint start = cycle;
      forever begin
        @(posedge vif.core_clk);
        read_clear_log();
        if (clear_logs.size() > 0) break;
        if (cycle - start > CLEAR_WAIT_CYCLES)
          point_stop($sformatf("no clear after %0d cycles", cycle - start));
      end
      first_start_ps = clear_logs[0].first_ps;
      end_ps = first_start_ps + longint'(CLEAR_WORDS - 1) * core_ps;
    endtask

    // STATUS until the clear has ended and the tiler is idle. The access
    // checker is told of a new clear once it has started, because the bench
    // cannot tell a merged CLEAR from a new one before then.
    task wait_outcome();
      longint start = cycle;
      forever begin
        bit done;
        poll_status();
        read_clear_log();
        if (clear_logs.size() > 1 && !new_clear_told) begin
          access.expect_clear();
          new_clear_told = 1'b1;
        end
        done = polls[polls.size() - 1].value === 32'h1 && all_complete() && open_prim < 0 && send_queue.size() == 0;
        if (done) break;
        if (cycle - start > CLEAR_WAIT_CYCLES) begin
          logic [31:0] value = polls[polls.size() - 1].value;
          string       seen = "no clear";
          if (clear_logs.size() > 1) seen = $sformatf("a new clear from %s", cycle_text(new_clear_start()));
          point_stop($sformatf("CLEAR_BUSY still %0d and IDLE %0d with %s after %0d cycles", value[1], value[0], seen,
                               cycle - start));
        end
      end

      // A clear that starts after the tiler has shown itself idle is an error
      // of its own, so the log is read again a while later
      repeat (64) @(posedge vif.core_clk);
      read_clear_log();
    endtask

    // ------------------------------------------------------------------------
    // Expected outcome
    // ------------------------------------------------------------------------

    // CLEAR_BUSY in cycle r, with the second CLEAR performed in cycle
    // performed and, for a new clear, its end cycle in second_end
    static function bit busy_in(int r, bit new_clear, int performed, int second_end);
      if (r <= 0) return 1'b1;
      return new_clear && r > performed && r <= second_end;
    endfunction

    function void check_polls(bit new_clear, int second_end);
      int first_performed = (clear_first > 1) ? clear_first : 1;
      foreach (polls[index]) begin
        status_poll_t poll = polls[index];
        bit may_busy = 1'b0;
        bit may_free = 1'b0;
        int first;
        int last;
        int phase;
        if (poll.status != RESP_OKAY) continue;
        if (poll.timed) begin
          perform_window(poll.start_ps, 1'b0, end_ps, first, last, phase);
          for (int r = first; r <= last; r++) begin
            if (!new_clear || poll.start_ps < clear_issue_ps) begin
              if (busy_in(r, 1'b0, 0, 0)) may_busy = 1'b1;
              else may_free = 1'b1;
            end else begin
              for (int performed = first_performed; performed <= clear_last; performed++) begin
                if (busy_in(r, 1'b1, performed, second_end)) may_busy = 1'b1;
                else may_free = 1'b1;
              end
            end
          end
          if (poll.value[1] === 1'b1 && !may_busy)
            fail($sformatf("STATUS %08h read in %s, CLEAR_BUSY must be 0", poll.value, window_text(first, last)));
          if (poll.value[1] !== 1'b1 && !may_free)
            fail($sformatf("STATUS %08h read in %s, CLEAR_BUSY must be 1", poll.value, window_text(first, last)));
          if (poll.quiet && !may_busy && poll.value !== 32'h1)
            fail($sformatf("STATUS %08h read in %s on an empty tiler, IDLE must be 1", poll.value,
                           window_text(first, last)));
        end
        if (poll.value[31:16] !== 16'h0 || poll.value[7:2] !== 6'h0)
          fail($sformatf("STATUS reserved bits %08h", poll.value));
      end
    endfunction

    // The first clear writes the first value up to the word before the
    // CLEAR_VALUE write takes effect, and the second value from there on.
    // Returns that word.
    function int check_first_clear();
      tlr_clear_log run = clear_logs[0];
      int switch_word = CLEAR_WORDS;
      if (run.words != CLEAR_WORDS) fail($sformatf("first clear stopped after %0d words", run.words));
      if (!run.uniform) fail("first clear wrote the banks differently");
      for (int word = 0; word < run.words; word++) begin
        if (run.value[word] != first_value) begin
          switch_word = word;
          break;
        end
      end
      for (int word = switch_word; word < run.words; word++) begin
        if (run.value[word] != second_value) begin
          fail($sformatf("first clear wrote word %0d with %04h, after %04h from word %0d", word,
                         run.value[word], second_value, switch_word));
          break;
        end
      end
      if (switch_word < value_first || switch_word > value_last)
        fail($sformatf("CLEAR_VALUE %04h took effect at word %0d, its write gives word %0d to %0d", second_value,
                       switch_word, value_first, value_last));
      return switch_word;
    endfunction

    // A new clear writes every word with the second value, and it starts only
    // after the CLEAR that asked for it
    function void check_new_clear(bit whole);
      tlr_clear_log run = clear_logs[1];
      int start = new_clear_start();
      int earliest = ((clear_first > 1) ? clear_first : 1) + 1;
      if (whole && run.words != CLEAR_WORDS) fail($sformatf("new clear stopped after %0d words", run.words));
      if (!run.uniform) fail("new clear wrote the banks differently");
      for (int word = 0; word < run.words; word++) begin
        if (run.value[word] != second_value) begin
          fail($sformatf("new clear wrote word %0d with %04h, CLEAR_VALUE holds %04h", word, run.value[word],
                         second_value));
          break;
        end
      end
      if (start < earliest)
        fail($sformatf("new clear wrote word 0 in %s, before the CLEAR", cycle_text(start)));
      if (clear_first == clear_last) start_latency = start - clear_first;
    endfunction

    // Merged or new as the specification gives it for each cycle of the
    // window: merged up to E and new from E+1
    function bit check_outcome();
      bit new_clear = clear_logs.size() > 1;
      if (clear_logs.size() > 2) fail($sformatf("%0d clears after the first", clear_logs.size() - 1));
      if (new_clear && clear_last < 1) fail("a new clear, the CLEAR must merge with the clear that ends");
      if (!new_clear && clear_first > 0) fail("merged, the CLEAR must start a new clear");
      if (new_clear) begin
        new_count++;
        window_new[window_text(clear_first, clear_last)]++;
        $display("clear_end: point %0d, CLEAR issued at %0.3f ns, performed at %s in quarter %0d, new clear from %s",
                 point_number, real'(clear_issue_ps) / 1000.0, window_text(clear_first, clear_last), clear_phase,
                 cycle_text(new_clear_start()));
      end else begin
        merged_count++;
        window_merged[window_text(clear_first, clear_last)]++;
        $display("clear_end: point %0d, CLEAR issued at %0.3f ns, performed at %s in quarter %0d, merged",
                 point_number, real'(clear_issue_ps) / 1000.0, window_text(clear_first, clear_last), clear_phase);
      end
      return new_clear;
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus of a point
    // ------------------------------------------------------------------------

    // Flat full-screen pair at one 16-bit depth. Between them the two halves
    // test every tile of the target, and so every word of every bank, and a
    // tile is culled where its stored zmax lies in front of the depth.
    task probe_table(int depth);
      longint z = (longint'(depth) << 8) + 128;
      send_triangle(triangle(0, 0, z, FULL_X, 0, z, FULL_X, FULL_Y, z));
      send_triangle(triangle(0, 0, z, FULL_X, FULL_Y, z, 0, FULL_Y, z));
    endtask

    // Second CLEAR, or the STATUS read of a STATUS point, on the fabric
    // clock edge whose window suits the point. The sweep takes the cycle and
    // phase hit least so far, and a STATUS point the cycle read least.
    task plan_second_clear(clear_point_t kind);
      bit     write = kind != CLEAR_STATUS;
      longint earliest = free_edge() + 14 * hclk_ps;
      longint best_ps = 0;
      int     best_score = 0;
      for (int relaxed = 0; relaxed < 2 && best_ps == 0; relaxed++) begin
        for (longint edge_ps = hclk_edge_after(end_ps - 6 * core_ps - 2 * hclk_ps); edge_ps < end_ps + 6 * core_ps;
             edge_ps += hclk_ps) begin
          int first;
          int last;
          int phase;
          int score = 0;
          bit fits;
          if (edge_ps < earliest) continue;
          perform_window(edge_ps, write, end_ps, first, last, phase);
          case (kind)
            CLEAR_SWEEP:  fits = first >= -2 && last <= 2;
            CLEAR_STATUS: fits = first >= -2 && last <= 2;
            CLEAR_QUEUED: fits = first >= -2 - 2 * relaxed && last <= 0;
            default:      fits = first >= 1 && last <= 3 + 2 * relaxed;
          endcase
          if (!fits) continue;
          // A window over two cycles at a boundary not yet seen comes first
          if (kind == CLEAR_SWEEP) begin
            for (int r = first; r <= last; r++) score += sweep_hits[r + 2][phase];
            if (last > first && straddles[first + 2] == 0) score = -1;
          end
          if (kind == CLEAR_STATUS) score = (last > first) ? 100 : status_hits[first + 2];
          if (best_ps == 0 || score < best_score) begin
            best_ps = edge_ps;
            best_score = score;
          end
        end
      end
      if (best_ps == 0) point_stop("bench: no fabric clock edge for the second CLEAR");
      clear_issue_ps = best_ps;
      perform_window(clear_issue_ps, write, end_ps, clear_first, clear_last, clear_phase);
    endtask

    // Everything up to the second CLEAR: the first clear behind a pacing
    // primitive, a new CLEAR_VALUE while it runs, and STATUS reads. The
    // clear waits for the pacing primitive to leave the table, so its shift
    // moves E by whole core cycles against the fabric clock.
    task start_point(clear_point_t kind, int number, bit late_value);
      int     shift = (4 * number + int'(kind)) % PACING_SHIFTS;
      longint value_ps;
      int     first;
      int     last;
      int     phase;

      point_active   = 1'b1;
      point_kind     = kind;
      point_number   = number;
      clear_issue_ps = 0;
      first_issue_ps = 0;
      new_clear_told = 1'b0;
      wait_point_idle("start");
      access.clear_writes.delete();
      polls.delete();

      first_value = rng.range(16'h1000, 16'hE000);
      second_value = first_value;
      while (second_value - first_value < 16'h0800 && first_value - second_value < 16'h0800)
        second_value = rng.range(16'h1000, 16'hE000);
      reg_write(REG_CLEAR_VALUE, first_value);

      // Pacing primitive and first CLEAR
      @(posedge vif.hclk);
      repeat (shift) @(posedge vif.core_clk);
      send_triangle(boxed(0, 63, 0, 63, 24'h080000));
      first_issue_ps = free_edge();
      timing.lose();
      timed_write(REG_COMMAND, 32'h1, first_issue_ps);
      access.expect_clear();
      model.clear_table();

      // Queued before the clear starts: behind the pacing primitive, which
      // would occlude it if the walker took it before the clear
      if (kind == CLEAR_QUEUED) send_triangle(boxed(0, 15, 0, 15, 24'h0C0000));

      wait_first_clear();
      plan_second_clear(kind);

      // New CLEAR_VALUE while the first clear runs
      begin
        longint earliest = free_edge();
        longint latest = clear_issue_ps - 12 * hclk_ps;
        int     edges = int'((latest - earliest) / hclk_ps);
        value_ps = earliest + hclk_ps * (late_value ? edges : rng.range(0, edges));
      end
      timed_write(REG_CLEAR_VALUE, second_value, value_ps);
      mirror_write(REG_CLEAR_VALUE, second_value);
      perform_window(value_ps, 1'b1, first_start_ps, first, last, phase);
      value_first = first + 2;
      value_last  = last + 2;

      // Queued while the clear runs: one occluded by the first queued
      // primitive, one by the cleared value, and one that survives. A culled
      // group is still written back with the cleared bounds, so the second
      // lies on words (64 and 65, or 200 and 201) that the CLEAR_VALUE write
      // cannot have reached or must have, and the model takes the new value
      // on words that it must have reached.
      if (kind == CLEAR_QUEUED) begin
        model.fill_words(value_last, CLEAR_WORDS - 1, second_value, first_value);
        send_triangle(boxed(0, 15, 0, 15, 24'h0E0000));
        if (value_first > 65 || value_last < 64) send_triangle(boxed(64, 79, 0, 15, 24'hF80000));
        else send_triangle(boxed(192, 207, 64, 79, 24'hF80000));
        send_triangle(boxed(16, 31, 0, 15, 24'h0C0000));
      end

      while (free_edge() + (POLL_HCLK + ACK_SETTLE_HCLK) * hclk_ps <= clear_issue_ps) poll_status();
      timing.lose();
    endtask

    // Table of the model from the checked clears: the first clear's values
    // where no primitive has been since, and the words of a new clear
    function void set_model_table(int switch_word, int new_words);
      model.fill_words(switch_word, CLEAR_WORDS - 1, second_value, first_value);
      if (new_words > 0) model.fill_words(0, new_words - 1, second_value);
    endfunction

    task tally_sweep(clear_point_t kind);
      for (int r = clear_first; r <= clear_last; r++) begin
        if (r >= -2 && r <= 2) sweep_hits[r + 2][clear_phase]++;
      end
      if (clear_last > clear_first && clear_first >= -2 && clear_last <= 2) straddles[clear_first + 2]++;
      if (kind == CLEAR_SWEEP) sweep_points++;
      else queued_points++;
    endtask

    // ------------------------------------------------------------------------
    // Points
    // ------------------------------------------------------------------------

    task sweep_point(clear_point_t kind, int number);
      int first_queued;
      int switch_word;
      bit new_clear;

      first_queued = prims.size() + 1;
      start_point(kind, number, 1'b0);
      timed_write(REG_COMMAND, 32'h1, clear_issue_ps);
      wait_outcome();

      new_clear = check_outcome();
      switch_word = check_first_clear();
      if (new_clear) check_new_clear(1'b1);
      check_polls(new_clear, new_clear_end());
      tally_sweep(kind);

      // Queued primitives: the first sent before the clear started, the rest
      // while it ran, and each survivor's first entry after E
      if (kind == CLEAR_QUEUED) begin
        for (int index = first_queued; index < first_queued + 4; index++) begin
          tlr_expect item = prims[index];
          bit sent_before = index == first_queued;
          if (sent_before && item.capture_cycle >= cycle_at(first_start_ps))
            fail($sformatf("bench: queued primitive %0d captured after the clear started", index));
          if (!sent_before && (item.capture_cycle < cycle_at(first_start_ps) || item.capture_cycle >= cycle_at(end_ps)))
            fail($sformatf("bench: queued primitive %0d not captured during the clear", index));
          if ((item.expected_count != 0) != (index == first_queued || index == first_queued + 3))
            fail($sformatf("bench: queued primitive %0d has %0d entries", index, item.expected_count));
          if (item.expected_count != 0 && item.first_cycle <= cycle_at(end_ps))
            fail($sformatf("queued primitive %0d sent its first entry in %s", index,
                           cycle_text(int'(item.first_cycle - cycle_at(end_ps)))));
        end
      end

      set_model_table(switch_word, new_clear_words());
      probe_table((first_value + second_value) / 2);
      wait_point_idle("probe");
    endtask

    // A STATUS read in place of the second CLEAR shows CLEAR_BUSY up to E and
    // not after it
    task status_point(int number);
      int switch_word;
      start_point(CLEAR_STATUS, number, 1'b0);
      poll_status(clear_issue_ps);
      $display("clear_end: point %0d, STATUS read at %s in quarter %0d gave %08h", number,
               window_text(clear_first, clear_last), clear_phase, polls[polls.size() - 1].value);
      wait_outcome();
      if (clear_logs.size() > 1) fail("a clear after a STATUS read alone");
      switch_word = check_first_clear();
      check_polls(1'b0, 0);
      if (clear_first == clear_last) status_hits[clear_first + 2]++;
      set_model_table(switch_word, 0);
    endtask

    // Core reset aimed at the cycle in which the new clear starts, and near
    // it. The clear stops, keeping the words that it has written, no later
    // than the first core clock edge after the reset is asserted.
    task core_reset_point(int number, int offset);
      longint aim_ps;
      longint reset_ps;
      int     switch_word;
      int     words;
      int     status;
      int     reset_cycle;
      logic [31:0] value;
      tlr_ahb_job job = new();

      start_point(CLEAR_CORE_RESET, number, 1'b1);
      job.requests.push_back(request(1'b1, REG_COMMAND, 32'h1));
      aim_ps = end_ps + longint'(clear_first + start_latency + offset) * core_ps + 50;
      fork
        issue_at(job, clear_issue_ps);
        begin
          #(real'(aim_ps - now_ps()) / 1000.0);
          core_reset_pulse();
        end
      join
      check_polls(1'b0, 0);
      status = job.results[0].status;
      if (status != RESP_OKAY && status != RESP_ERROR)
        fail($sformatf("CLEAR cut by the core reset answered %0d", status));

      recover_core(1'b1);
      reg_read(REG_STATUS, value);
      if (value !== 32'h1) fail($sformatf("STATUS %08h after the core reset, IDLE alone expected", value));
      repeat (400) @(posedge vif.core_clk);
      read_clear_log();

      // Words of the new clear up to the edge after the reset, none beyond
      reset_ps = to_ps(last_core_reset_at);
      reset_cycle = cycle_of(reset_ps);
      switch_word = check_first_clear();
      words = 0;
      if (clear_logs.size() > 2) fail($sformatf("%0d clears after the first", clear_logs.size() - 1));
      if (clear_logs.size() > 1) begin
        int start = new_clear_start();
        words = clear_logs[1].words;
        check_new_clear(1'b0);
        if (start + words - 1 != reset_cycle)
          fail($sformatf("core reset asserted in %s, the new clear wrote words 0 to %0d in %s to %s",
                         cycle_text(reset_cycle), words - 1, cycle_text(start), cycle_text(start + words - 1)));
      end
      stopped_words[(words > 1) ? 2 : words]++;
      $display("clear_end: point %0d, core reset in %s, new clear stopped after %0d words, CLEAR answered %0d",
               number, cycle_text(reset_cycle), words, status);

      // Kept and cleared words, then a clear of its own
      set_model_table(switch_word, words);
      probe_table((first_value + second_value) / 2);
      wait_point_idle("probe after the core reset");
      reg_write(REG_CLEAR_VALUE, first_value);
      reg_write(REG_COMMAND, 32'h1);
      model.clear_table();
      wait_point_idle("clear after the core reset");
      probe_table(first_value + 16'h0100);
      wait_point_idle("culled probe after the core reset");
      check_counters();
    endtask

    // hresetn at its minimum length, from the CLEAR's address phase to just
    // after the new clear starts. Each clear goes on, and the CLEAR is
    // performed once or not at all.
    task fabric_reset_point(int number, int offset);
      tlr_ahb_job   job = new();
      tlr_ahb_job   after = new();
      longint       reset_ps;
      int           switch_word;
      bit           new_clear;
      status_poll_t poll;

      start_point(CLEAR_FABRIC_RESET, number, 1'b0);
      job.requests.push_back(request(1'b1, REG_COMMAND, 32'h1));
      after.requests.push_back(request(1'b0, REG_STATUS));
      if (offset == EARLY_HRESET) begin
        reset_ps = clear_issue_ps + hclk_ps;
      end else begin
        longint aim = end_ps + longint'(clear_first + start_latency + offset) * core_ps;
        reset_ps = hclk_edge_after(aim + core_ps / 2 - hclk_ps / 2);
        if (reset_ps < clear_issue_ps + hclk_ps) reset_ps = clear_issue_ps + hclk_ps;
      end
      fork
        issue_at(job, clear_issue_ps);
        begin
          while (now_ps() < reset_ps) @(posedge vif.hclk);
          hreset_pulse(after);
        end
      join
      if (job.results[0].status == RESP_ERROR || job.results[0].status == RESP_TIMEOUT)
        fail($sformatf("CLEAR cut by hresetn answered %0d", job.results[0].status));
      if (after.results[0].status != RESP_OKAY)
        fail($sformatf("STATUS read in the first cycle after hresetn answered %0d", after.results[0].status));
      poll.start_ps = to_ps(after.start_time);
      poll.timed    = 1'b0;
      poll.quiet    = 1'b0;
      poll.status   = after.results[0].status;
      poll.value    = after.results[0].rdata;
      polls.push_back(poll);
      if (poll.value[1:0] === 2'b11)
        fail($sformatf("STATUS %08h after hresetn, IDLE and CLEAR_BUSY together", poll.value));

      wait_outcome();
      if (clear_logs.size() > 2) fail($sformatf("CLEAR performed %0d times", clear_logs.size() - 1));
      new_clear = clear_logs.size() > 1;
      if (!new_clear && job.results[0].status == RESP_OKAY) fail("CLEAR completed and not performed");
      switch_word = check_first_clear();
      if (new_clear) check_new_clear(1'b1);
      check_polls(new_clear, new_clear_end());
      expect_read(REG_CLEAR_VALUE, second_value, "clear_end: CLEAR_VALUE after hresetn");
      expect_read(REG_TILER, 32'h0, "clear_end: TILER after hresetn");

      if (!new_clear) begin
        hreset_dropped++;
      end else begin
        int place = cycle_of(reset_ps);
        hreset_performed++;
        if (place < new_clear_start()) hreset_place[0]++;
        else if (place == new_clear_start()) hreset_place[1]++;
        else hreset_place[2]++;
      end
      if (new_clear)
        $display("clear_end: point %0d, hresetn from %s, new clear from %s", number, cycle_text(cycle_of(reset_ps)),
                 cycle_text(new_clear_start()));
      else
        $display("clear_end: point %0d, hresetn from %s, CLEAR not performed", number, cycle_text(cycle_of(reset_ps)));

      set_model_table(switch_word, new_clear_words());
      probe_table((first_value + second_value) / 2);
      wait_point_idle("probe after hresetn");
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    function bit sweep_covered();
      for (int r = 0; r < 5; r++) begin
        int phases = 0;
        for (int phase = 0; phase < 4; phase++) phases += int'(sweep_hits[r][phase] > 0);
        if (phases < 2) return 1'b0;
      end
      return straddles[2] > 0;
    endfunction

    task run_clear_end();
      int core_offsets [8] = '{0, -2, 1, 120, -1, 2, 0, 3};
      int fabric_offsets [8] = '{0, EARLY_HRESET, -3, 1, 0, -1, 2, 0};
      int number = 0;
      string hits = "";

      core_ps = to_ps(core_period_ns);
      hclk_ps = to_ps(hclk_period_ns);
      @(posedge vif.hclk);
      hclk_origin_ps = now_ps();
      @(posedge vif.core_clk);
      #(0.001);
      cycle_origin = cycle;
      cycle_origin_ps = now_ps() - 1;
      start_latency = -1;
      point_active = 1'b0;
      foreach (sweep_hits[r, phase]) sweep_hits[r][phase] = 0;
      foreach (straddles[index]) straddles[index] = 0;
      sweep_points = 0;
      merged_count = 0;
      new_count = 0;
      queued_points = 0;
      foreach (status_hits[index]) status_hits[index] = 0;
      foreach (stopped_words[index]) stopped_words[index] = 0;
      foreach (hreset_place[index]) hreset_place[index] = 0;
      hreset_performed = 0;
      hreset_dropped = 0;

      $display("clear_end: revision %s, checked against revision C's outcomes",
               model.revision_c ? "C" : model.revision_b ? "B" : "A");
      set_tiler(0);
      set_target(8192, 4096);
      access.keep_clear_writes = 1'b1;

      // CLEAR swept over E-2 to E+2
      while (sweep_points < SWEEP_MAX_POINTS && (sweep_points < SWEEP_MIN_POINTS || !sweep_covered()))
        sweep_point(CLEAR_SWEEP, number++);
      point_active = 1'b0;
      for (int r = 0; r < 5; r++) begin
        int phases = 0;
        int points = 0;
        for (int phase = 0; phase < 4; phase++) begin
          phases += int'(sweep_hits[r][phase] > 0);
          points += sweep_hits[r][phase];
        end
        if (r > 0) hits = {hits, ", "};
        hits = {hits, $sformatf("%s %0d from %0d phases", cycle_text(r - 2), points, phases)};
        if (phases < 2) fail($sformatf("clear_end: bench: %s hit from %0d phases", cycle_text(r - 2), phases));
      end
      $display("clear_end: %0d sweep points, CLEAR performed at %s", sweep_points, hits);
      if (merged_count == 0 || new_count == 0) fail("clear_end: bench: the sweep did not see both outcomes");
      if (straddles[2] == 0) fail("clear_end: bench: no CLEAR that the bench can place only in E+0 or E+1");

      // Only revision C merges a CLEAR performed in E, and CONFIG must say so
      if (window_merged.exists(window_text(0, 0))) begin
        if (config_value[17:16] !== 2'b11)
          fail($sformatf("clear_end: a CLEAR in E+0 was merged, so CONFIG must mark revision C, it reads %08h",
                         config_value));
        expect_read(REG_CONFIG, config_value, "clear_end: CONFIG after the sweep");
      end

      // Primitives queued behind the clear
      for (int index = 0; index < QUEUED_POINTS; index++) sweep_point(CLEAR_QUEUED, number++);
      point_active = 1'b0;
      $display("clear_end: %0d points with primitives queued behind the clear", queued_points);
      for (int first = -2; first <= 2; first++) begin
        for (int last = first; last <= first + 1 && last <= 2; last++) begin
          string window = window_text(first, last);
          int    merged = window_merged.exists(window) ? window_merged[window] : 0;
          int    made = window_new.exists(window) ? window_new[window] : 0;
          if (merged + made > 0)
            $display("clear_end: CLEAR performed at %s, %0d merged, %0d new clears", window, merged, made);
        end
      end

      // STATUS read over E-2 to E+2
      for (int index = 0; index < STATUS_MAX_POINTS; index++) begin
        if (index >= STATUS_MIN_POINTS && status_hits[1] > 0 && status_hits[2] > 0 && status_hits[3] > 0) break;
        status_point(number++);
      end
      point_active = 1'b0;
      $display("clear_end: STATUS read in E-2 to E+2 alone %0d, %0d, %0d, %0d and %0d times", status_hits[0],
               status_hits[1], status_hits[2], status_hits[3], status_hits[4]);
      if (status_hits[1] == 0 || status_hits[2] == 0 || status_hits[3] == 0)
        fail("clear_end: bench: no STATUS read placed in each of E-1, E+0 and E+1 alone");

      if (start_latency < 0) begin
        fail("clear_end: bench: no new clear from a CLEAR in a known cycle, so the resets cannot be aimed");
        finish_run();
      end

      // Core reset as the new clear starts
      for (int index = 0; index < RESET_MAX_POINTS; index++) begin
        if (index >= RESET_MIN_POINTS && stopped_words[0] > 0 && stopped_words[1] > 0 && stopped_words[2] > 0) break;
        core_reset_point(number++, core_offsets[index % 8]);
      end
      point_active = 1'b0;
      $display("clear_end: core reset, new clear stopped before word 0, after it and later %0d, %0d and %0d times",
               stopped_words[0], stopped_words[1], stopped_words[2]);
      if (stopped_words[1] == 0) fail("clear_end: bench: no core reset in the cycle in which the new clear starts");
      if (stopped_words[0] == 0 || stopped_words[2] == 0)
        fail("clear_end: bench: no core reset on each side of the start");

      // hresetn as the new clear starts
      for (int index = 0; index < RESET_MAX_POINTS; index++) begin
        if (index >= RESET_MIN_POINTS && hreset_dropped > 0 && hreset_place[0] > 0 && hreset_place[1] > 0 &&
            hreset_place[2] > 0)
          break;
        fabric_reset_point(number++, fabric_offsets[index % 8]);
      end
      point_active = 1'b0;
      $display("clear_end: hresetn, CLEAR performed %0d times and dropped %0d", hreset_performed, hreset_dropped);
      $display("clear_end: hresetn before, in and after the new clear's start cycle %0d, %0d and %0d times",
               hreset_place[0], hreset_place[1], hreset_place[2]);
      if (hreset_dropped == 0 || hreset_place[0] == 0 || hreset_place[1] == 0 || hreset_place[2] == 0)
        fail("clear_end: bench: hresetn not each before, in and after the start cycle, and on a CLEAR dropped");

      access.keep_clear_writes = 1'b0;
      wait_idle();
      check_counters();
    endtask

    function new(virtual tlr_tb_if bus);
      vif = bus;
    endfunction

    task run();
      // Every bench variable is set here, before time advances
      vif.core_rst_n           = 1'b0;
      vif.hresetn              = 1'b0;
      vif.prim_valid           = 1'b0;
      vif.prim_data            = '0;
      vif.bin_ready            = 1'b1;
      hold_markers             = 1'b0;
      send_paused              = 1'b0;
      vif.hsel                 = 1'b0;
      vif.haddr                = 12'h0;
      vif.htrans               = TRANS_IDLE;
      vif.hwrite               = 1'b0;
      vif.hsize                = SIZE_WORD;
      vif.hwdata               = 32'h0;
      vif.scan_en              = 1'b0;
      vif.test_mode            = 1'b0;
      vif.scan_in              = 16'h0;
      errors               = 0;
      cycle                = 0;
      next_capture         = 0;
      head                 = 0;
      open_prim            = -1;
      next_prim_id         = 0;
      credits              = 0;
      initial_credits      = 0;
      returned_credits     = 0;
      captured_since_reset = 0;
      release_edges        = 0;
      credit_previous      = 1'b0;
      send_gap_max         = 0;
      send_gap_left        = 0;
      core_low_previous    = 1'b0;
      core_release_time    = 1.0e9;
      ready_mode           = READY_HIGH;
      ready_percent        = 100;
      bin_waiting          = 1'b0;
      bin_waiting_data     = '0;
      entries_since_reset  = 0;
      markers_received     = 0;
      last_entry_cycle     = 0;
      last_marker_cycle    = 0;
      hreset_low_previous  = 1'b0;
      last_core_reset_at   = 0.0;
      last_transfer_end    = 0.0;
      point_active         = 1'b0;
      clear_issue_ps       = 0;
      first_issue_ps       = 0;

      test_name = "workload";
      void'($value$plusargs("test=%s", test_name));
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      rng       = new(seed);
      ready_rng = new(seed + 7919);
      gap_rng   = new(seed + 104729);
      model     = new();
      timing    = new();
      access    = new(vif, model);

      core_period_ns = 0.909;
      void'($value$plusargs("period_ns=%f", core_period_ns));
      hclk_period_ns = 2.5;

      fork
        watchdog();
        core_side();
        fabric_side();
        release_tracker();
        ahb_agent();
        access.monitor();
        begin
          @(access.error_limit);
          finish_run();
        end
      join_none

      start_up();

      case (test_name)
        "workload":     run_workload();
        "latency":      run_latency();
        "table":        run_table();
        "backpressure": run_backpressure();
        "ahb":          run_ahb();
        "cases":        run_cases();
        "resets":       run_resets();
        "endmarker":    run_endmarker();
        "random":       run_random();
        "search":       run_search();
        "discard":      run_discard();
        "clear_end":    run_clear_end();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
      finish_search_timing();

      wait_idle();
      $display("%s: %0d primitives, %0d entries, %0d end markers, %0d cycles", test_name, prims.size(),
               entries_since_reset, markers_received, cycle);
      finish_run();
    endtask


  endclass

endpackage

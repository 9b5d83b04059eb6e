// ----------------------------------------------------------------------------
// tlr_prim_queue.sv    Primitive queue in two banks of two macros
// ----------------------------------------------------------------------------

module tlr_prim_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         cap_valid,
  input  logic [363:0] cap_data,
  output logic         rec_valid,
  output logic [363:0] rec_data,
  input  logic         rec_ready,
  output logic [7:0]   occupancy,
  output logic         empty
);

  localparam int LOW_BITS  = 182;
  localparam int HIGH_BITS = 182;
  localparam int PAD_BITS  = 256 - LOW_BITS;

  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [7:0]   stored_count;
  logic         read_pending;
  logic         read_pending_bank;
  logic         out_valid;
  logic [363:0] out_data;
  logic [7:0]   held_count;

  logic         bypass;
  logic         take;
  logic         write_enable;
  logic         write_bank;
  logic         read_bank;
  logic         read_issue;
  logic         out_load;
  logic         out_from_macro;
  logic         out_clk;

  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [5:0]   bank_addr [2];
  logic [255:0] low_rdata [2];
  logic [255:0] high_rdata [2];
  logic [363:0] macro_record;

  // ==========================================================================
  // Handshake with the walker
  // ==========================================================================

  assign bypass    = cap_valid && (stored_count == 8'd0) && !read_pending && !out_valid;
  assign rec_valid = out_valid || bypass;
  assign rec_data  = out_valid ? out_data : cap_data;
  assign take      = rec_valid && rec_ready;

  // ==========================================================================
  // Macro access
  // ==========================================================================

  assign write_enable = cap_valid && !bypass;
  assign write_bank   = write_pointer[0];
  assign read_bank    = read_pointer[0];

  // A read is issued only when the output register is free at its landing,
  // and it gives way to a write on the same bank.
  assign read_issue = (stored_count != 8'd0)
                   && !read_pending
                   && (!out_valid || take)
                   && !(write_enable && (write_bank == read_bank));

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_we[bank]   = write_enable && (write_bank == bank[0]);
    assign bank_ce[bank]   = bank_we[bank] || (read_issue && (read_bank == bank[0]));
    assign bank_addr[bank] = bank_we[bank] ? write_pointer[6:1] : read_pointer[6:1];

    tlr_queue_ram u_low (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata ({{PAD_BITS{1'b0}}, cap_data[LOW_BITS-1:0]}),
      .rdata (low_rdata[bank])
    );

    tlr_queue_ram u_high (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata ({{PAD_BITS{1'b0}}, cap_data[363:LOW_BITS]}),
      .rdata (high_rdata[bank])
    );
  end

  assign macro_record = {high_rdata[read_pending_bank][HIGH_BITS-1:0], low_rdata[read_pending_bank][LOW_BITS-1:0]};

  // ==========================================================================
  // Pointers and counts
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer     <= '0;
      read_pointer      <= '0;
      stored_count      <= '0;
      read_pending      <= 1'b0;
      read_pending_bank <= 1'b0;
      held_count        <= '0;
    end else begin
      write_pointer     <= write_pointer + 7'(write_enable);
      read_pointer      <= read_pointer + 7'(read_issue);
      stored_count      <= stored_count + 8'(write_enable) - 8'(read_issue);
      read_pending      <= read_issue;
      read_pending_bank <= read_bank;
      held_count        <= held_count + 8'(cap_valid) - 8'(take);
    end
  end

  assign occupancy = held_count;
  assign empty     = (held_count == 8'd0);

  // ==========================================================================
  // Output register
  // ==========================================================================

  assign out_from_macro = read_pending;
  assign out_load       = out_from_macro || (bypass && !rec_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= 1'b1;
    end else if (take) begin
      out_valid <= 1'b0;
    end
  end

  tlr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .reset       (rst),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= out_from_macro ? macro_record : cap_data;
  end

endmodule

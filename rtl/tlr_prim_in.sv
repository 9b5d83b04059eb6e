// ----------------------------------------------------------------------------
// tlr_prim_in.sv    Primitive capture at the west pins and credit return
// ----------------------------------------------------------------------------

module tlr_prim_in #(
  parameter int CREDITS = 128
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         prim_valid,
  input  logic [363:0] prim_data,
  output logic         prim_credit,
  output logic         cap_valid,
  output logic [363:0] cap_data,
  input  logic         rec_taken
);

  localparam int HOLD_CYCLES = 3;
  localparam int BURST_END   = HOLD_CYCLES + CREDITS;
  localparam int COUNT_BITS  = $clog2(BURST_END + 1);
  localparam int OWED_BITS   = $clog2(CREDITS + 1);

  logic [COUNT_BITS-1:0] start_count;
  logic [OWED_BITS-1:0]  owed;
  logic                  in_burst;
  logic                  burst_done;
  logic                  owed_return;

  // ==========================================================================
  // Capture
  // ==========================================================================

  // The data register has no enable so that the pins see one flop and no mux.
  always_ff @(posedge clk) begin
    cap_data <= prim_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= prim_valid;
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  assign in_burst    = (start_count >= COUNT_BITS'(HOLD_CYCLES)) && (start_count < COUNT_BITS'(BURST_END));
  assign burst_done  = (start_count == COUNT_BITS'(BURST_END));
  assign owed_return = burst_done && (owed != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      start_count <= '0;
    end else if (!burst_done) begin
      start_count <= start_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= '0;
    end else begin
      owed <= owed + OWED_BITS'(rec_taken) - OWED_BITS'(owed_return);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prim_credit <= 1'b0;
    end else begin
      prim_credit <= in_burst || owed_return;
    end
  end

endmodule

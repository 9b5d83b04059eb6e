//------------------------------------------------------------------------------
// tlr_reset_sync.sv
// Core reset synchronizer
//------------------------------------------------------------------------------

module tlr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_async;
  logic stage_1;
  logic stage_2;

  // Scan holds the reset inactive so that the tester controls every flop
  assign rst_n_async = rst_n_in | test_mode;

  // These are the only flops with an asynchronous reset
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  assign rst = ~stage_2 & ~test_mode;

endmodule

//------------------------------------------------------------------------------
// tlr_sync.sv
// Two-flop synchronizer
//------------------------------------------------------------------------------

module tlr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // No reset, so the output follows its source within two edges of any reset
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule

// ----------------------------------------------------------------------------
// tlr_coarse_test.sv    Greatest-corner test of a grid of rectangles
// ----------------------------------------------------------------------------

module tlr_coarse_test #(
  parameter int COLUMNS = 4,
  parameter int ROWS    = 4
) (
  input  logic [2:0][33:0]              base_sum,
  input  logic [2:0][33:0]              base_carry,
  input  logic [COLUMNS-1:0][2:0][33:0] column_offset,
  input  logic [ROWS-1:0][2:0][33:0]    row_offset,
  input  logic [COLUMNS-1:0]            column_inside,
  input  logic [ROWS-1:0]               row_inside,
  output logic [ROWS*COLUMNS-1:0]       accept
);

  for (genvar j = 0; j < ROWS; j++) begin : g_row
    for (genvar i = 0; i < COLUMNS; i++) begin : g_column
      logic [2:0] reached;

      for (genvar e = 0; e < 3; e++) begin : g_edge
        // Only the sign of the sum is used.
        /* verilator lint_off UNUSEDSIGNAL */
        logic [33:0] greatest;
        /* verilator lint_on UNUSEDSIGNAL */

        assign greatest   = base_sum[e] + base_carry[e] + column_offset[i][e] + row_offset[j][e];
        assign reached[e] = !greatest[33];
      end

      assign accept[j*COLUMNS+i] = column_inside[i] && row_inside[j] && (&reached);
    end
  end

endmodule

//------------------------------------------------------------------------------
// tlr_depth_ram.sv
// Depth-bound table bank, 256 x 128
//------------------------------------------------------------------------------

module tlr_depth_ram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  fakeram_256x128 u_fakeram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  //----------------------------------------------------------------------------
  // Assertions
  //----------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Read data changes only after a read that the table issued. A chip enable
  // that is high at the macro in any other cycle makes an extra read, which
  // the table never uses, so this is where it shows.
  read_only_when_enabled : assert property (@(posedge clk)
    !$stable(rdata) |-> $past(ce && !we));
`endif

endmodule

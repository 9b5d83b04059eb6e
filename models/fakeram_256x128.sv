//------------------------------------------------------------------------------
// fakeram_256x128.sv
// Simulation model of the 256 x 128 SRAM macro
//------------------------------------------------------------------------------

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  // A write replaces the word, where the kit's own model ORs it in. Read
  // data changes only on a read cycle.
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

  // Access log
  int probe_unit;

  initial probe_unit = tlr_probe_pkg::register_unit($sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in)
      tlr_probe_pkg::log_access(probe_unit, we_in, int'(addr_in), 256'(wd_in));
  end

endmodule

// ----------------------------------------------------------------------------
// fakeram7_64x256.sv    Simulation model of the 64 x 256 queue macro
// ----------------------------------------------------------------------------

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

  // Access log
  int probe_unit;

  initial probe_unit = tlr_probe_pkg::register_unit($sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in) begin
      tlr_probe_pkg::log_access(probe_unit, we_in, int'(addr_in), wd_in);
    end
  end

endmodule

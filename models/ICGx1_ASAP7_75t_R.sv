// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.sv    Simulation model of the kit clock-gate cell
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_held;

  // Enable latch, open while CLK is low
  always_latch begin
    if (!CLK)
      enable_held = ENA | SE;
  end

  assign GCLK = CLK & enable_held;

  // Edge log
  int probe_unit;

  initial probe_unit = tlr_probe_pkg::register_unit($sformatf("%m"));

  always @(posedge GCLK) begin
    tlr_probe_pkg::log_gated_edge(probe_unit);
  end

endmodule

// ============================================================================
// tlr_tb.sv
// Self-checking top-level testbench of the tiler
// ============================================================================

`timescale 1ns/1ps

module tlr_tb;

  import tlr_test_pkg::*;

  tlr_tb_if bus ();

  // The simulator does not wake the logic behind an asynchronous reset on a
  // change made by the test's processes. The core reset and test mode pins
  // are therefore copied here at the falling core clock edge and at each
  // fabric clock edge, which places every change within one core cycle of
  // where the test made it and never on a rising core clock edge.
  logic core_rst_n;
  logic test_mode;

  // Reset from time zero, so that no output is judged before it has acted
  initial begin
    core_rst_n       = 1'b0;
    test_mode        = 1'b0;
    bus.core_rst_pin = 1'b0;
  end

  always @(negedge bus.core_clk or posedge bus.hclk or negedge bus.hclk) begin
    core_rst_n       = bus.core_rst_n;
    test_mode        = bus.test_mode;
    bus.core_rst_pin = bus.core_rst_n;
  end

  wakatipu_tlr dut (
    .core_clk    (bus.core_clk),
    .core_rst_n  (core_rst_n),
    .prim_valid  (bus.prim_valid),
    .prim_data   (bus.prim_data),
    .prim_credit (bus.prim_credit),
    .bin_valid   (bus.bin_valid),
    .bin_data    (bus.bin_data),
    .bin_ready   (bus.bin_ready),
    .hclk        (bus.hclk),
    .hresetn     (bus.hresetn),
    .hsel        (bus.hsel),
    .haddr       (bus.haddr),
    .htrans      (bus.htrans),
    .hwrite      (bus.hwrite),
    .hsize       (bus.hsize),
    .hwdata      (bus.hwdata),
    .hready      (bus.hreadyout),
    .hrdata      (bus.hrdata),
    .hreadyout   (bus.hreadyout),
    .hresp       (bus.hresp),
    .scan_en     (bus.scan_en),
    .test_mode   (test_mode),
    .scan_in     (bus.scan_in),
    .scan_out    (bus.scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin : core_clock
    real period_ns = 0.909;
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    bus.core_clk = 1'b0;
    forever begin
      #(period_ns - high_ns) bus.core_clk = 1'b1;
      #(high_ns) bus.core_clk = 1'b0;
    end
  end

  // hclk starts at a phase that follows the seed
  initial begin : fabric_clock
    int phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    bus.hclk = 1'b0;
    #(0.013 + real'((phase_seed * 787) % 2500) / 1000.0);
    forever begin
      #(1.25) bus.hclk = 1'b1;
      #(1.25) bus.hclk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  initial begin : main
    tlr_test test = new(bus);
    test.run();
  end

endmodule

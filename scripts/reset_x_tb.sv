//------------------------------------------------------------------------------
// reset_x_tb.sv
// Control outputs known after reset, from an unknown start
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF   = 0.4545;
  localparam real FABRIC_HALF = 1.25;
  localparam int  IDLE_CYCLES = 400;

  // Minimum reset lengths
  localparam real CORE_RESET_NS  = 10.0;
  localparam int  FABRIC_RESET_CYCLES = 3;

  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         prim_valid = 1'b0;
  logic [363:0] prim_data = '0;
  logic         prim_credit;
  logic         bin_valid;
  logic [127:0] bin_data;
  logic         bin_ready = 1'b1;

  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;

  assign hready = hreadyout === 1'b0 ? 1'b0 : 1'b1;

  wakatipu_tlr dut (
    .prim_valid  (prim_valid),
    .prim_data   (prim_data),
    .prim_credit (prim_credit),
    .bin_valid   (bin_valid),
    .bin_data    (bin_data),
    .bin_ready   (bin_ready),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  //----------------------------------------------------------------------------
  // Clocks
  //----------------------------------------------------------------------------

  // The fabric clock starts at a random phase, since the clocks are
  // asynchronous.
  real fabric_offset;

  initial begin
    fabric_offset = ($urandom % 2500) / 1000.0;
    #(fabric_offset);
    forever #(FABRIC_HALF) hclk = ~hclk;
  end

  always #(CORE_HALF) core_clk = ~core_clk;

  //----------------------------------------------------------------------------
  // Output samples
  //----------------------------------------------------------------------------

  int  errors = 0;
  int  credits = 0;
  int  core_samples = 0;
  int  fabric_samples = 0;
  bit  core_checked = 1'b0;
  bit  fabric_checked = 1'b0;

  task automatic report_unknown(input string name, input logic value, input string domain);
    errors++;
    if (errors <= 20)
      $display("reset-x: %s is %b at %0.3f ns, %s cycle after reset", name, value, $realtime, domain);
  endtask

  always @(posedge core_clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(prim_credit)) report_unknown("prim_credit", prim_credit, "core");
      if ($isunknown(bin_valid))   report_unknown("bin_valid", bin_valid, "core");
      if (prim_credit === 1'b1) credits++;
    end
  end

  always @(posedge hclk) begin
    if (fabric_checked) begin
      fabric_samples++;
      if ($isunknown(hreadyout)) report_unknown("hreadyout", hreadyout, "fabric");
      if ($isunknown(hresp))     report_unknown("hresp", hresp, "fabric");
    end
  end

  //----------------------------------------------------------------------------
  // Resets at their minimum lengths
  //----------------------------------------------------------------------------

  initial begin
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    core_checked = 1'b1;
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    fabric_checked = 1'b1;
  end

  //----------------------------------------------------------------------------
  // Idle, then one register read
  //----------------------------------------------------------------------------

  initial begin
    wait (core_checked && fabric_checked);
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // STATUS read, which crosses into the core and back
    @(posedge hclk);
    #0.1;
    hsel   = 1'b1;
    haddr  = 12'h014;
    htrans = 2'b10;
    hwrite = 1'b0;
    @(posedge hclk);
    #0.1;
    hsel   = 1'b0;
    htrans = 2'b00;
    repeat (40) begin
      @(posedge hclk);
      if (hreadyout === 1'b1) break;
    end
    if (hreadyout !== 1'b1) begin
      $display("reset-x: STATUS read did not complete");
      errors++;
    end
    repeat (20) @(posedge core_clk);

    // A design that never leaves reset would pass unseen
    if (credits == 0) begin
      $display("reset-x: no credit returned after reset");
      errors++;
    end
    $display("reset-x: %0d core and %0d fabric samples, %0d credits, STATUS 0x%08h, fabric clock offset %0.3f ns",
             core_samples, fabric_samples, credits, hrdata, fabric_offset);
    if (errors == 0) begin
      $display("RESET-X PASS");
      $finish;
    end
    $display("RESET-X FAIL: %0d faults", errors);
    $fatal(1, "control outputs unknown after reset");
  end

  initial begin
    #5000;
    $display("RESET-X FAIL: time-out");
    $fatal(1, "time-out");
  end

endmodule

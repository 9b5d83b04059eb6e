//------------------------------------------------------------------------------
// scan_shift_tb.sv
// Pattern flush through every scan chain
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real SHIFT_HALF   = 5.0;
  localparam int  MARKER_BITS  = 16;
  localparam int  PATTERN_BITS = 128;
  localparam logic [MARKER_BITS-1:0] MARKER = 16'b1111_0000_1100_1010;

  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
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
  logic         hready = 1'b1;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;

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
  // Shift clocks
  //----------------------------------------------------------------------------

  // Both clocks come from the tester at the shift period, in phase
  always begin
    #(SHIFT_HALF);
    core_clk = ~core_clk;
    hclk     = ~hclk;
  end

  //----------------------------------------------------------------------------
  // Patterns
  //----------------------------------------------------------------------------

  // Each chain gets the marker followed by random bits, then random fill.
  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  localparam int SHIFTS = longest_chain() + PATTERN_BITS;

  logic [SHIFTS-1:0] pattern [CHAIN_COUNT];
  logic [SHIFTS-1:0] seen    [CHAIN_COUNT];

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int bit_index = 0; bit_index < SHIFTS; bit_index++)
        pattern[chain][bit_index] = (bit_index < MARKER_BITS) ? MARKER[MARKER_BITS-1-bit_index]
                                                              : 1'($urandom);
      seen[chain] = 'x;
    end
  end

  //----------------------------------------------------------------------------
  // Shift
  //----------------------------------------------------------------------------

  // Bit k enters on edge k + 1 and leaves a chain of n flops after edge
  // k + n, inverted once for every flop and inverter on the way.
  int errors = 0;

  function automatic logic expected_bit(int chain, int shift);
    return pattern[chain][shift - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
  endfunction

  // Length and polarity at which the marker is seen, for the report
  function automatic string located(int chain);
    for (int delay = 1; delay + MARKER_BITS <= SHIFTS; delay++)
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int bit_index = 0; bit_index < MARKER_BITS; bit_index++)
          if (seen[chain][delay + bit_index] !== (pattern[chain][bit_index] ^ polarity[0]))
            match = 1'b0;
        if (match)
          return $sformatf("marker seen after %0d shifts, %s", delay,
                           polarity ? "inverted" : "not inverted");
      end
    return "marker not seen";
  endfunction

  initial begin
    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        seen[chain][shift] = scan_out[chain];
        scan_in[chain]     = pattern[chain][shift];
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic int mismatches = 0;
      for (int shift = CHAIN_LENGTH[chain]; shift < SHIFTS; shift++)
        if (seen[chain][shift] !== expected_bit(chain, shift))
          mismatches++;
      if (mismatches == 0) begin
        $display("scan-shift: chain %2d  %4d flops  %s  %0d bits out as expected", chain,
                 CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting    " : "non-inverting",
                 SHIFTS - CHAIN_LENGTH[chain]);
      end else begin
        errors++;
        $display("scan-shift: chain %2d  %4d flops  %s  %0d of %0d bits wrong, %s", chain,
                 CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting    " : "non-inverting",
                 mismatches, SHIFTS - CHAIN_LENGTH[chain], located(chain));
      end
    end

    if (errors == 0) begin
      $display("SCAN-SHIFT PASS: %0d chains, %0d shifts", CHAIN_COUNT, SHIFTS);
      $finish;
    end
    $display("SCAN-SHIFT FAIL: %0d of %0d chains", errors, CHAIN_COUNT);
    $fatal(1, "scan chains do not shift");
  end

endmodule

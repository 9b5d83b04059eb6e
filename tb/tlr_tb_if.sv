// ============================================================================
// tlr_tb_if.sv
// Pins of the tiler as seen by the testbench
// ============================================================================

interface tlr_tb_if;

  logic         core_clk;
  logic         core_rst_n;
  logic         core_rst_pin;
  logic         prim_valid;
  logic [363:0] prim_data;
  logic         prim_credit;
  logic         bin_valid;
  logic [127:0] bin_data;
  logic         bin_ready;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;


endinterface

//------------------------------------------------------------------------------
// reset_x_gated_skid.v
// Netlist whose gated valid flop misses the reset
//------------------------------------------------------------------------------

module wakatipu_tlr (prim_valid, prim_data, prim_credit, bin_valid, bin_data, bin_ready,
    hclk, hresetn, hsel, haddr, htrans, hwrite, hsize, hwdata, hready, hrdata, hreadyout,
    hresp, core_clk, core_rst_n, scan_en, test_mode, scan_in, scan_out);
 input prim_valid;
 input [363:0] prim_data;
 output prim_credit;
 output bin_valid;
 output [127:0] bin_data;
 input bin_ready;
 input hclk;
 input hresetn;
 input hsel;
 input [11:0] haddr;
 input [1:0] htrans;
 input hwrite;
 input [2:0] hsize;
 input [31:0] hwdata;
 input hready;
 output [31:0] hrdata;
 output hreadyout;
 output hresp;
 input core_clk;
 input core_rst_n;
 input scan_en;
 input test_mode;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire tie_low;
 wire tie_high;
 wire stage_1_n;
 wire stage_1;
 wire stage_2_n;
 wire reset_n_async;
 wire stage_2;
 wire credit_n;
 wire valid_next;
 wire valid_n;
 wire skid_clk;
 wire ready_n;
 wire error_n;

 TIELOx1_ASAP7_75t_R u_tie_low (.L(tie_low));
 TIEHIx1_ASAP7_75t_R u_tie_high (.H(tie_high));

 OR2x2_ASAP7_75t_R \u_core_reset_sync.u_or  (.A(core_rst_n),
    .B(test_mode),
    .Y(reset_n_async));
 DFFASRHQNx1_ASAP7_75t_R \u_core_reset_sync.stage_1  (.CLK(core_clk),
    .D(tie_high),
    .RESETN(reset_n_async),
    .SETN(tie_high),
    .QN(stage_1_n));
 INVx1_ASAP7_75t_R \u_core_reset_sync.u_inv  (.A(stage_1_n),
    .Y(stage_1));
 DFFASRHQNx1_ASAP7_75t_R \u_core_reset_sync.stage_2  (.CLK(core_clk),
    .D(stage_1),
    .RESETN(reset_n_async),
    .SETN(tie_high),
    .QN(stage_2_n));

 INVx1_ASAP7_75t_R \u_core_reset_sync.u_out  (.A(stage_2_n),
    .Y(stage_2));

 DFFHQNx1_ASAP7_75t_R \u_prim_in.credit  (.CLK(core_clk),
    .D(stage_2),
    .QN(credit_n));
 INVx1_ASAP7_75t_R \u_prim_in.u_inv  (.A(credit_n),
    .Y(prim_credit));

 ICGx1_ASAP7_75t_R \u_bin_out.u_skid_gate.u_icg  (.CLK(core_clk),
    .ENA(tie_low),
    .SE(test_mode),
    .GCLK(skid_clk));
 AND2x2_ASAP7_75t_R \u_bin_out.u_and  (.A(bin_ready),
    .B(stage_2_n),
    .Y(valid_next));
 DFFHQNx1_ASAP7_75t_R \u_bin_out.valid  (.CLK(skid_clk),
    .D(valid_next),
    .QN(valid_n));
 INVx1_ASAP7_75t_R \u_bin_out.u_inv  (.A(valid_n),
    .Y(bin_valid));

 DFFHQNx1_ASAP7_75t_R \u_ahb_slave.ready  (.CLK(hclk),
    .D(tie_high),
    .QN(ready_n));
 INVx1_ASAP7_75t_R \u_ahb_slave.u_ready_inv  (.A(ready_n),
    .Y(hreadyout));
 DFFHQNx1_ASAP7_75t_R \u_ahb_slave.error  (.CLK(hclk),
    .D(tie_low),
    .QN(error_n));
 INVx1_ASAP7_75t_R \u_ahb_slave.u_error_inv  (.A(error_n),
    .Y(hresp));

 assign bin_data = 1'b0;
 assign hrdata = 1'b0;
 assign scan_out = 1'b0;
endmodule

//------------------------------------------------------------------------------
// scan_enable_missing.v
// Scan netlist with one flop off scan_en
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
 wire [15:0] middle;

 TIELOx1_ASAP7_75t_R u_tie (.L(tie_low));

 SDFHx1_ASAP7_75t_R \u_chain0.first  (.CLK(core_clk),
    .QN(middle[0]),
    .D(prim_data[0]),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_chain0.second  (.CLK(core_clk),
    .QN(scan_out[0]),
    .D(prim_data[16]),
    .SE(scan_en),
    .SI(middle[0]));
 SDFHx1_ASAP7_75t_R \u_chain1.first  (.CLK(core_clk),
    .QN(middle[1]),
    .D(prim_data[1]),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_chain1.second  (.CLK(core_clk),
    .QN(scan_out[1]),
    .D(prim_data[17]),
    .SE(scan_en),
    .SI(middle[1]));
 SDFHx1_ASAP7_75t_R \u_chain2.first  (.CLK(core_clk),
    .QN(middle[2]),
    .D(prim_data[2]),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \u_chain2.second  (.CLK(core_clk),
    .QN(scan_out[2]),
    .D(prim_data[18]),
    .SE(scan_en),
    .SI(middle[2]));
 SDFHx1_ASAP7_75t_R \u_chain3.first  (.CLK(core_clk),
    .QN(middle[3]),
    .D(prim_data[3]),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \u_chain3.second  (.CLK(core_clk),
    .QN(scan_out[3]),
    .D(prim_data[19]),
    .SE(scan_en),
    .SI(middle[3]));
 SDFHx1_ASAP7_75t_R \u_chain4.first  (.CLK(core_clk),
    .QN(middle[4]),
    .D(prim_data[4]),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R \u_chain4.second  (.CLK(core_clk),
    .QN(scan_out[4]),
    .D(prim_data[20]),
    .SE(scan_en),
    .SI(middle[4]));
 SDFHx1_ASAP7_75t_R \u_chain5.first  (.CLK(core_clk),
    .QN(middle[5]),
    .D(prim_data[5]),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R \u_chain5.second  (.CLK(core_clk),
    .QN(scan_out[5]),
    .D(prim_data[21]),
    .SE(scan_en),
    .SI(middle[5]));
 SDFHx1_ASAP7_75t_R \u_chain6.first  (.CLK(core_clk),
    .QN(middle[6]),
    .D(prim_data[6]),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R \u_chain6.second  (.CLK(core_clk),
    .QN(scan_out[6]),
    .D(prim_data[22]),
    .SE(tie_low),
    .SI(middle[6]));
 SDFHx1_ASAP7_75t_R \u_chain7.first  (.CLK(core_clk),
    .QN(middle[7]),
    .D(prim_data[7]),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R \u_chain7.second  (.CLK(core_clk),
    .QN(scan_out[7]),
    .D(prim_data[23]),
    .SE(scan_en),
    .SI(middle[7]));
 SDFHx1_ASAP7_75t_R \u_chain8.first  (.CLK(core_clk),
    .QN(middle[8]),
    .D(prim_data[8]),
    .SE(scan_en),
    .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_R \u_chain8.second  (.CLK(core_clk),
    .QN(scan_out[8]),
    .D(prim_data[24]),
    .SE(scan_en),
    .SI(middle[8]));
 SDFHx1_ASAP7_75t_R \u_chain9.first  (.CLK(core_clk),
    .QN(middle[9]),
    .D(prim_data[9]),
    .SE(scan_en),
    .SI(scan_in[9]));
 SDFHx1_ASAP7_75t_R \u_chain9.second  (.CLK(core_clk),
    .QN(scan_out[9]),
    .D(prim_data[25]),
    .SE(scan_en),
    .SI(middle[9]));
 SDFHx1_ASAP7_75t_R \u_chain10.first  (.CLK(core_clk),
    .QN(middle[10]),
    .D(prim_data[10]),
    .SE(scan_en),
    .SI(scan_in[10]));
 SDFHx1_ASAP7_75t_R \u_chain10.second  (.CLK(core_clk),
    .QN(scan_out[10]),
    .D(prim_data[26]),
    .SE(scan_en),
    .SI(middle[10]));
 SDFHx1_ASAP7_75t_R \u_chain11.first  (.CLK(core_clk),
    .QN(middle[11]),
    .D(prim_data[11]),
    .SE(scan_en),
    .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_R \u_chain11.second  (.CLK(core_clk),
    .QN(scan_out[11]),
    .D(prim_data[27]),
    .SE(scan_en),
    .SI(middle[11]));
 SDFHx1_ASAP7_75t_R \u_chain12.first  (.CLK(core_clk),
    .QN(middle[12]),
    .D(prim_data[12]),
    .SE(scan_en),
    .SI(scan_in[12]));
 SDFHx1_ASAP7_75t_R \u_chain12.second  (.CLK(core_clk),
    .QN(scan_out[12]),
    .D(prim_data[28]),
    .SE(scan_en),
    .SI(middle[12]));
 SDFHx1_ASAP7_75t_R \u_chain13.first  (.CLK(core_clk),
    .QN(middle[13]),
    .D(prim_data[13]),
    .SE(scan_en),
    .SI(scan_in[13]));
 SDFHx1_ASAP7_75t_R \u_chain13.second  (.CLK(core_clk),
    .QN(scan_out[13]),
    .D(prim_data[29]),
    .SE(scan_en),
    .SI(middle[13]));
 SDFHx1_ASAP7_75t_R \u_chain14.first  (.CLK(core_clk),
    .QN(middle[14]),
    .D(prim_data[14]),
    .SE(scan_en),
    .SI(scan_in[14]));
 SDFHx1_ASAP7_75t_R \u_chain14.second  (.CLK(core_clk),
    .QN(scan_out[14]),
    .D(prim_data[30]),
    .SE(scan_en),
    .SI(middle[14]));
 SDFHx1_ASAP7_75t_R \u_chain15.first  (.CLK(hclk),
    .QN(middle[15]),
    .D(prim_data[15]),
    .SE(scan_en),
    .SI(scan_in[15]));
 SDFHx1_ASAP7_75t_R \u_chain15.second  (.CLK(hclk),
    .QN(scan_out[15]),
    .D(prim_data[31]),
    .SE(scan_en),
    .SI(middle[15]));

 assign prim_credit = 1'b0;
 assign bin_valid = 1'b0;
 assign bin_data = 1'b0;
 assign hrdata = 1'b0;
 assign hreadyout = 1'b0;
 assign hresp = 1'b0;
endmodule

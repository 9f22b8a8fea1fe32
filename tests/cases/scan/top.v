module pcr_top (ref_clk, scan_clk, core_rst_n, axi_rst_n, ref_rst_n, scan_mode, scan_en, ingress_valid, egress_ready,
    axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready, ingress_data, axi_awaddr, axi_wdata, axi_wstrb,
    axi_araddr, scan_in, ingress_ready, egress_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
    clk_core_out, clk_axi_out, egress_data, axi_bresp, axi_rdata, axi_rresp, scan_out);
 input ref_clk;
 input scan_clk;
 input core_rst_n;
 input axi_rst_n;
 input ref_rst_n;
 input scan_mode;
 input scan_en;
 input ingress_valid;
 input egress_ready;
 input axi_awvalid;
 input axi_wvalid;
 input axi_bready;
 input axi_arvalid;
 input axi_rready;
 input [63:0] ingress_data;
 input [11:0] axi_awaddr;
 input [31:0] axi_wdata;
 input [3:0] axi_wstrb;
 input [11:0] axi_araddr;
 input [19:0] scan_in;
 output ingress_ready;
 output egress_valid;
 output axi_awready;
 output axi_wready;
 output axi_bvalid;
 output axi_arready;
 output axi_rvalid;
 output clk_core_out;
 output clk_axi_out;
 output [63:0] egress_data;
 output [1:0] axi_bresp;
 output [31:0] axi_rdata;
 output [1:0] axi_rresp;
 output [19:0] scan_out;

 wire clk;
 wire low;
 wire s1_0, s1_1, s1_2, s1_3;
 wire s2_0, s2_1, s2_2, s2_3;
 wire i2_0;
 wire q16_0, q16_1;
 wire q17_0, q17_0_n, q17_0_p, q17_1, q17_2;
 wire q18_0, q18_1, q18_1_d, q18_1_m;
 wire high;
 wire \u_reset_sync/stage[1]$_DFFSR_PNN__scan_enable_n ;
 wire q19_0, q19_1, q19_1_l, q19_2;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 TIEHIx1_ASAP7_75t_R tie_high (.H(high));
 BUFx4_ASAP7_75t_R clock_buffer (.A(scan_clk), .Y(clk));
 assign clk_core_out = clk;
 ICGx1_ASAP7_75t_R axi_clock_gate (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(clk_axi_out));

 pcr_slice u_slice0 (.clk(clk), .rst(low), .scan_en(scan_en), .scan_in(scan_in[3:0]), .scan_out(scan_out[3:0]));
 pcr_slice u_slice1 (.clk(clk), .rst(low), .scan_en(scan_en), .scan_in({scan_in[7], scan_in[6], scan_in[5], scan_in[4]}),
    .scan_out({s1_3, s1_2, s1_1, s1_0}));
 assign scan_out[7:4] = {s1_3, s1_2, s1_1, s1_0};
 BUFx2_ASAP7_75t_R input_buffer_8 (.A(scan_in[8]), .Y(i2_0));
 pcr_slice u_slice2 (.clk(clk), .rst(low), .scan_en(scan_en), .scan_in({scan_in[11:9], i2_0}),
    .scan_out({s2_3, s2_2, s2_1, s2_0}));
 BUFx2_ASAP7_75t_R output_buffer_8 (.A(s2_0), .Y(scan_out[8]));
 BUFx2_ASAP7_75t_R output_buffer_9 (.A(s2_1), .Y(scan_out[9]));
 BUFx2_ASAP7_75t_R output_buffer_10 (.A(s2_2), .Y(scan_out[10]));
 BUFx2_ASAP7_75t_R output_buffer_11 (.A(s2_3), .Y(scan_out[11]));
 pcr_slice u_slice3 (.clk(clk), .rst(low), .scan_en(scan_en), .scan_in(scan_in[15:12]), .scan_out(scan_out[15:12]));

 SDFHx1_ASAP7_75t_R \u_axi_regs/state[0]$_DFF_P_  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[16]), .QN(q16_0));
 SDFHx1_ASAP7_75t_R \u_axi_regs/state[1]$_DFF_P_  (.CLK(clk), .D(low), .SE(scan_en), .SI(q16_0), .QN(q16_1));
 BUFx2_ASAP7_75t_R scan_out_buffer_16 (.A(q16_1), .Y(scan_out[16]));

 SDFHx1_ASAP7_75t_R core_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[17]), .QN(q17_0));
 INVx1_ASAP7_75t_R hold_inverter_0 (.A(q17_0), .Y(q17_0_n));
 INVx2_ASAP7_75t_SL hold_inverter_1 (.A(q17_0_n), .Y(q17_0_p));
 SDFHx1_ASAP7_75t_R core_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q17_0_p), .QN(q17_1));
 SDFHx1_ASAP7_75t_R core_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(q17_1), .QN(q17_2));
 BUFx2_ASAP7_75t_R scan_out_buffer_17 (.A(q17_2), .Y(scan_out[17]));

 SDFHx1_ASAP7_75t_L core_3 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[18]), .QN(q18_0));
 INVx1_ASAP7_75t_R \u_reset_sync/stage[1]$_DFFSR_PNN__scan_enable_n  (.A(scan_en),
    .Y(\u_reset_sync/stage[1]$_DFFSR_PNN__scan_enable_n ));
 AO22x1_ASAP7_75t_R \u_reset_sync/stage[1]$_DFFSR_PNN__scan_mux  (.A1(scan_en), .A2(q18_0),
    .B1(\u_reset_sync/stage[1]$_DFFSR_PNN__scan_enable_n ), .B2(low), .Y(q18_1_m));
 BUFx2_ASAP7_75t_SL hold_buffer_18 (.A(q18_1_m), .Y(q18_1_d));
 DFFASRHQNx1_ASAP7_75t_R \u_reset_sync/stage[1]$_DFFSR_PNN_  (.CLK(clk), .D(q18_1_d), .RESETN(high), .SETN(high),
    .QN(q18_1));
 BUFx2_ASAP7_75t_R scan_out_buffer_18 (.A(q18_1), .Y(scan_out[18]));

 SDFHx1_ASAP7_75t_R axi_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[19]), .QN(q19_0));
 SDFHx1_ASAP7_75t_R axi_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q19_0), .QN(q19_1));
 DLLx1_ASAP7_75t_R scan_lockup_19_0 (.CLK(clk), .D(q19_1), .Q(q19_1_l));
 SDFHx1_ASAP7_75t_R ref_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(q19_1_l), .QN(q19_2));
 BUFx2_ASAP7_75t_R scan_out_buffer_19 (.A(q19_2), .Y(scan_out[19]));
endmodule

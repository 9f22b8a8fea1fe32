module pcr_slice (cfg_credit, cfg_valid, clk, evt_clamp, evt_insert, evt_migrate, evt_release, init_done,
    ins_credit, ins_valid, rel_credit, rel_valid, rst, scan_en, cfg_flow, cfg_rate, ins_data, now, rel_data,
    rel_time, scan_in, scan_out);
 output cfg_credit;
 input cfg_valid;
 input clk;
 output evt_clamp;
 output evt_insert;
 output evt_migrate;
 output evt_release;
 output init_done;
 output ins_credit;
 input ins_valid;
 input rel_credit;
 output rel_valid;
 input rst;
 input scan_en;
 input [9:0] cfg_flow;
 input [23:0] cfg_rate;
 input [63:0] ins_data;
 input [39:0] now;
 output [63:0] rel_data;
 output [31:0] rel_time;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire low;
 wire q0_0, q0_1, q0_2;
 wire q1_0, q1_1, q1_1_n, q1_2, q1_3;
 wire q2_0, q2_1;
 wire q3_0, q3_1, q3_1_l, q3_2, q3_3, q3_4;

 TIELOx1_ASAP7_75t_R tie (.L(low));

 SDFHx1_ASAP7_75t_R \u_case/first[0]$_DFF_P_  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(q0_0));
 SDFHx1_ASAP7_75t_R \u_case/first[1]$_DFF_P_  (.CLK(clk), .D(low), .SE(scan_en), .SI(q0_0), .QN(q0_1));
 SDFHx2_ASAP7_75t_R \u_case/first[2]$_DFF_P_  (.CLK(clk), .D(low), .SE(scan_en), .SI(q0_1), .QN(q0_2));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(q0_2), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R second_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(q1_0));
 SDFHx1_ASAP7_75t_R second_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q1_0), .QN(q1_1));
 INVx1_ASAP7_75t_R hold_inverter (.A(q1_1), .Y(q1_1_n));
 SDFHx1_ASAP7_75t_R second_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(q1_1_n), .QN(q1_2));
 SDFHx1_ASAP7_75t_R second_3 (.CLK(clk), .D(low), .SE(scan_en), .SI(q1_2), .QN(q1_3));
 assign scan_out[1] = q1_3;

 SDFHx1_ASAP7_75t_L third_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(q2_0));
 SDFHx1_ASAP7_75t_SL third_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q2_0), .QN(q2_1));
 BUFx2_ASAP7_75t_L scan_out_buffer_2 (.A(q2_1), .Y(scan_out[2]));

 SDFHx1_ASAP7_75t_R fourth_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(q3_0));
 SDFHx1_ASAP7_75t_R fourth_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q3_0), .QN(q3_1));
 DLLx1_ASAP7_75t_R scan_lockup_3_0 (.CLK(clk), .D(q3_1), .Q(q3_1_l));
 SDFHx1_ASAP7_75t_R fourth_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(q3_1_l), .QN(q3_2));
 SDFHx1_ASAP7_75t_R fourth_3 (.CLK(clk), .D(low), .SE(scan_en), .SI(q3_2), .QN(q3_3));
 SDFHx1_ASAP7_75t_R fourth_4 (.CLK(clk), .D(low), .SE(scan_en), .SI(q3_3), .QN(q3_4));
 BUFx2_ASAP7_75t_R scan_out_buffer_3 (.A(q3_4), .Y(scan_out[3]));
endmodule

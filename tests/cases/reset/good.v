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
 wire rst_n_q;
 wire toggle_n;
 wire toggle_d;
 wire done_n;
 wire done_any;
 wire done_d;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 assign ins_credit = low;
 assign cfg_credit = low;
 assign rel_valid = low;
 assign evt_release = low;
 assign evt_migrate = low;
 assign evt_clamp = low;

 DFFHQNx1_ASAP7_75t_R \rst_q$_DFF_P_  (.CLK(clk), .D(rst), .QN(rst_n_q));

 AND2x2_ASAP7_75t_R toggle_gate (.A(rst_n_q), .B(toggle_n), .Y(toggle_d));
 DFFHQNx1_ASAP7_75t_R \toggle$_DFF_P_  (.CLK(clk), .D(toggle_d), .QN(toggle_n));
 INVx1_ASAP7_75t_R toggle_out (.A(toggle_n), .Y(evt_insert));

 INVx1_ASAP7_75t_R done_out (.A(done_n), .Y(init_done));
 OR2x2_ASAP7_75t_R done_or (.A(init_done), .B(evt_insert), .Y(done_any));
 AND2x2_ASAP7_75t_L done_gate (.A(rst_n_q), .B(done_any), .Y(done_d));
 DFFHQNx1_ASAP7_75t_R \done$_DFF_P_  (.CLK(clk), .D(done_d), .QN(done_n));
endmodule

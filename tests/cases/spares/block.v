module pcr_slice (clk, scan_en, d, q, scan_in, scan_out);
  input clk;
  input scan_en;
  input d;
  output q;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire first_q;
  wire middle;
  wire second_q;

  SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(d), .SE(scan_en), .QN(first_q));
  INVx2_ASAP7_75t_R between (.A(first_q), .Y(middle));
  SDFHx1_ASAP7_75t_R second (.CLK(clk), .D(middle), .SE(scan_en), .QN(second_q));
  BUFx2_ASAP7_75t_R out (.A(second_q), .Y(q));
  TIELOx1_ASAP7_75t_R scan_tie (.L(scan_out[0]));
endmodule

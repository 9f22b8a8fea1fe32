module slvt_heavy (input a, input clk, output y);
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u3 (.CLK(clk), .D(n2), .QN(y));
  fakeram_256x64 u_ram (.clk(clk));
endmodule

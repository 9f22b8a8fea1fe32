// A made-up two-register block standing in for pcr_slice, for tests/check_flat_timing.sh.
module pcr_slice (clk,
    din,
    dout);
 input clk;
 input din;
 output dout;

 wire q1;
 wire n1;
 wire n2;

 DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk),
    .D(din),
    .QN(q1));
 INVx1_ASAP7_75t_R i1 (.A(q1),
    .Y(n1));
 BUFx2_ASAP7_75t_R b1 (.A(n1),
    .Y(n2));
 DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk),
    .D(n2),
    .QN(dout));
endmodule

// A made-up top with two copies of the block, for tests/check_flat_timing.sh.
module pcr_top (clk,
    din,
    dout);
 input clk;
 input din;
 output dout;

 wire c0;
 wire a;
 wire a2;
 wire b;
 wire b2;
 wire d;
 wire d2;

 BUFx4_ASAP7_75t_R cb (.A(clk),
    .Y(c0));
 DFFHQNx1_ASAP7_75t_R rt1 (.CLK(c0),
    .D(din),
    .QN(a));
 BUFx2_ASAP7_75t_R ba (.A(a),
    .Y(a2));
 pcr_slice u_slice0 (.clk(c0),
    .din(a2),
    .dout(b));
 BUFx2_ASAP7_75t_R bb (.A(b),
    .Y(b2));
 pcr_slice u_slice1 (.clk(c0),
    .din(b2),
    .dout(d));
 BUFx2_ASAP7_75t_R bd (.A(d),
    .Y(d2));
 DFFHQNx1_ASAP7_75t_R rt2 (.CLK(c0),
    .D(d2),
    .QN(dout));
endmodule

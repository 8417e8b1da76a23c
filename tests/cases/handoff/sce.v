// Small stand-in of sce for the hand-off checks' self-test
module sce (clk,
    y,
    a);
 input clk;
 output y;
 input [1:0] a;

 wire q;

 DFFHQNx1_ASAP7_75t_L capture (.CLK(clk),
    .D(a[0]),
    .QN(q));
 INVx1_ASAP7_75t_L drive (.A(q),
    .Y(y));
endmodule

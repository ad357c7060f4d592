module mini (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire clknet_0_clk;

 INVx1_ASAP7_75t_R u_inv (.A(a),
    .Y(n1));
 BUFx2_ASAP7_75t_R load_slew1 (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_R hold2 (.A(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_R hold3 (.A(n3),
    .Y(n4));
 BUFx4f_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clknet_0_clk),
    .D(n4),
    .QN(y));
endmodule

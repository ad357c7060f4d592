module mini(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk), .D(n1), .QN(y));
endmodule

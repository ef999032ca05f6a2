module cells_ao211 (clk, a, b, c, d, y);
  input clk;
  input a;
  input b;
  input c;
  input d;
  output y;
  wire n1;
  AO211x2_ASAP7_75t_R u_ao211 (.A1(a), .A2(b), .B(c), .C(d), .Y(n1));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n1), .QN(y));
endmodule

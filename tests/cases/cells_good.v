module cells_good (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire n1;
  wire n2;
  wire n3;
  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  AO21x1_ASAP7_75t_L u_ao21 (.A1(n1), .A2(c), .B(a), .Y(n2));
  INVx2_ASAP7_75t_SL u_inverter (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .QN(y));
  TAPCELL_ASAP7_75t_R tap_0 ();
  FILLER_ASAP7_75t_R fill_0 ();
endmodule

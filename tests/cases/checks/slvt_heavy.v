// Netlist with four SLVT cells in ten

module slvt_heavy (
  input  clk,
  input  a,
  input  b,
  output y
);

  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;

  NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  NOR2xp33_ASAP7_75t_SL u4 (.A(n3), .B(a), .Y(n4));
  INVx1_ASAP7_75t_R u5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_R u6 (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_L u7 (.A(n6), .Y(n7));
  BUFx2_ASAP7_75t_L u8 (.A(n7), .Y(n8));
  DFFHQNx1_ASAP7_75t_R u9 (.CLK(clk), .D(n8), .QN(y));
  TIEHIx1_ASAP7_75t_R u10 ();

endmodule

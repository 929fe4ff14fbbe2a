// ======================================================================
// over_limit.v   netlist with three SLVT cells of eight
// ======================================================================

module hortensia_itp (clk, a, b, y, q);
  input  clk;
  input  a;
  input  b;
  output y;
  output q;

  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;

  INVx1_ASAP7_75t_R   u_inv     (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_R u_nand   (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_L   u_buffer  (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_SL u_and     (.A(n3), .B(a), .Y(n4));
  OR2x2_ASAP7_75t_SL  u_or      (.A(n4), .B(b), .Y(n5));
  BUFx4_ASAP7_75t_SL  u_output  (.A(n5), .Y(y));
  DFFHQNx1_ASAP7_75t_R u_flop   (.CLK(clk), .D(n5), .QN(q));
  TAPCELL_ASAP7_75t_R u_tap ();
  XOR2xp5_ASAP7_75t_R \u_escaped;name  (.A(a), .B(b), .Y());
endmodule

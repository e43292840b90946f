// Cell list check with a barred cell and too much SLVT

module cell_list_bad (
  input clk,
  input a,
  input b,
  input c,
  input d,
  input e,
  output y,
  output z
);
  wire n1, n2, n3, n4, q;

  INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_SL u_nand (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  AO221x1_ASAP7_75t_R u_ao (.A1(n3), .A2(b), .B1(c), .B2(d), .C(e), .Y(n4));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n4), .QN(q));
  INVx2_ASAP7_75t_R u_out (.A(q), .Y(y));
  TIELOx1_ASAP7_75t_R u_tie (.L(z));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule

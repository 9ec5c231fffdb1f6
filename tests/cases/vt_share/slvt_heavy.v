// Vt share bad case: three of five cells are SLVT

module slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  NAND2x1_ASAP7_75t_SL u_first (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u_third (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_fourth (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L u_fifth (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule

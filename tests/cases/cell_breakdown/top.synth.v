/* Synthesized netlist of a small top for the cell breakdown cases */
module small_top(clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  pli_lane \g_lane[0].g_built.u_lane  (
    .clk(clk)
  );
  DFFHQNx1_ASAP7_75t_L \u_seq.state$_DFF_P_  (
    .CLK(clk),
    .D(n1),
    .QN(n2)
  );
  INVx1_ASAP7_75t_L _101_ (
    .A(n2),
    .Y(q)
  );
  INVx1_ASAP7_75t_L _102_ (
    .A(d),
    .Y(n1)
  );
endmodule

// Scan shift case with spares: two chains of two flops, and one spare island whose flop is on no chain

module scan_pair (clk, scan_en, test_mode, d, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire enable;
  wire [1:0] stage;
  wire spare_low;

  BUFx2_ASAP7_75t_SL u_enable (.A(scan_en), .Y(enable));

  // chains
  SDFHx1_ASAP7_75t_L \chain0[0]  (.CLK(clk), .D(d), .SE(enable), .SI(scan_in[0]), .QN(stage[0]));
  SDFHx1_ASAP7_75t_L \chain0[1]  (.CLK(clk), .D(d), .SE(enable), .SI(stage[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L \chain1[0]  (.CLK(clk), .D(d), .SE(enable), .SI(scan_in[1]), .QN(stage[1]));
  SDFHx1_ASAP7_75t_L \chain1[1]  (.CLK(clk), .D(d), .SE(enable), .SI(stage[1]), .QN(scan_out[1]));

  // spare island, every input tied low and every output open
  TIELOx1_ASAP7_75t_L spare_i00_tie_0 (.L(spare_low));
  SDFHx1_ASAP7_75t_L spare_i00_sdfh_0 (.CLK(spare_low), .D(spare_low), .SE(spare_low), .SI(spare_low), .QN());
  NAND2x1_ASAP7_75t_L spare_i00_nand2_0 (.A(spare_low), .B(spare_low), .Y());
endmodule

// Scan shift bad case: one flop of chain 1 has its scan enable tied low, so the chain loads d instead of shifting

module scan_pair (clk, scan_en, test_mode, d, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire enable;
  wire held_low;
  wire [2:0] stage0;
  wire stage0_inverted;
  wire [1:0] stage1;

  BUFx2_ASAP7_75t_SL u_enable (.A(scan_en), .Y(enable));
  TIELOx1_ASAP7_75t_L u_tie (.L(held_low));

  // chain 0, with an inverter from repair between two flops
  SDFHx1_ASAP7_75t_L \chain0[0]  (.CLK(clk), .D(d), .SE(enable), .SI(scan_in[0]), .QN(stage0[0]));
  INVx1_ASAP7_75t_L rebuffer1 (.A(stage0[0]), .Y(stage0_inverted));
  SDFHx1_ASAP7_75t_L \chain0[1]  (.CLK(clk), .D(d), .SE(enable), .SI(stage0_inverted), .QN(stage0[1]));
  SDFHx1_ASAP7_75t_L \chain0[2]  (.CLK(clk), .D(d), .SE(enable), .SI(stage0[1]), .QN(scan_out[0]));

  // chain 1
  SDFHx1_ASAP7_75t_L \chain1[0]  (.CLK(clk), .D(d), .SE(enable), .SI(scan_in[1]), .QN(stage1[0]));
  SDFHx1_ASAP7_75t_L \chain1[1]  (.CLK(clk), .D(d), .SE(held_low), .SI(stage1[0]), .QN(stage1[1]));
  SDFHx1_ASAP7_75t_L \chain1[2]  (.CLK(clk), .D(d), .SE(enable), .SI(stage1[1]), .QN(scan_out[1]));
endmodule

// Scan shift bad case: the two chains swap halves, so each scan output follows the other scan input

module scan_pair (clk, scan_en, test_mode, d, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire first0;
  wire first1;

  SDFHx1_ASAP7_75t_L \chain0.first  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(first0));
  SDFHx1_ASAP7_75t_L \chain0.last  (.CLK(clk), .D(d), .SE(scan_en), .SI(first1), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L \chain1.first  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(first1));
  SDFHx1_ASAP7_75t_L \chain1.last  (.CLK(clk), .D(d), .SE(scan_en), .SI(first0), .QN(scan_out[1]));
endmodule

// Scan shift case with spares in use, derived by hand from tests/cases/spares/scan_good.v
// The island gains a second tie, an inverter and a NOR2. A change in metal then wires the inverter
// on tie 0 as a constant 1 and the NAND2 as an inverter of fill_data into chain1[0]'s D, so
// spare_i00_tie_0, spare_i00_inv_x1_0 and spare_i00_nand2_0 are in use and the rest are spares.
// The port d of scan_good.v is named fill_data, and the nets as in floorplan_used.def.

module scan_pair (clk, scan_en, test_mode, fill_data, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input fill_data;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire enable;
  wire [1:0] stage;
  wire spare_i00_tied_0;
  wire spare_i00_tied_1;
  wire spare_i00_one;
  wire spare_i00_nand2_0_y;

  BUFx2_ASAP7_75t_SL u_enable (.A(scan_en), .Y(enable));

  // chains
  SDFHx1_ASAP7_75t_L \chain0[0]  (.CLK(clk), .D(fill_data), .SE(enable), .SI(scan_in[0]), .QN(stage[0]));
  SDFHx1_ASAP7_75t_L \chain0[1]  (.CLK(clk), .D(fill_data), .SE(enable), .SI(stage[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L \chain1[0]  (.CLK(clk), .D(spare_i00_nand2_0_y), .SE(enable), .SI(scan_in[1]), .QN(stage[1]));
  SDFHx1_ASAP7_75t_L \chain1[1]  (.CLK(clk), .D(fill_data), .SE(enable), .SI(stage[1]), .QN(scan_out[1]));

  // spare island, the flop on tie 1 and the gates on tie 0
  TIELOx1_ASAP7_75t_L spare_i00_tie_0 (.L(spare_i00_tied_0));
  TIELOx1_ASAP7_75t_L spare_i00_tie_1 (.L(spare_i00_tied_1));
  SDFHx1_ASAP7_75t_L spare_i00_sdfh_0 (.CLK(spare_i00_tied_1), .D(spare_i00_tied_1), .SE(spare_i00_tied_1),
    .SI(spare_i00_tied_1), .QN());
  NOR2x1_ASAP7_75t_L spare_i00_nor2_0 (.A(spare_i00_tied_0), .B(spare_i00_tied_0), .Y());

  // spares in use
  INVx1_ASAP7_75t_L spare_i00_inv_x1_0 (.A(spare_i00_tied_0), .Y(spare_i00_one));
  NAND2x1_ASAP7_75t_L spare_i00_nand2_0 (.A(fill_data), .B(spare_i00_one), .Y(spare_i00_nand2_0_y));
endmodule

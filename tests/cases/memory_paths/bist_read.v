// Memory paths bad case: BIST cells on read data beside proper load enables

module pli_lane (clk, mbist_en, read_q, read_n, bist_data, read_out);
  input clk;
  input mbist_en;
  input read_q;
  input read_n;
  input bist_data;
  output [4:0] read_out;
  wire mbist_n;
  wire [63:0] skip_rd;
  wire [63:0] lo_rd;
  wire [63:0] hi_rd;
  wire [4:0] q;
  wire [4:0] q_n;
  wire [4:0] d;
  wire tested1;

  INVx1_ASAP7_75t_L u_select_n (.A(mbist_en), .Y(mbist_n));

  fakeram_256x64 \u_skip_table.u_macro  (.clk(clk), .ce_in(1'b1), .we_in(1'b0),
    .addr_in(8'h00), .wd_in(64'h0), .rd_out(skip_rd));
  fakeregfile_128x64 \u_buf_lo.u_macro  (.wclk(clk), .rclk(clk), .wen_in(1'b0), .ren_in(1'b1),
    .waddr_in(7'h0), .raddr_in(7'h0), .wdata_in(64'h0), .wmask_in(64'h0), .rdata_out(lo_rd));
  fakeregfile_128x64 \u_buf_hi.u_macro  (.wclk(clk), .rclk(clk), .wen_in(1'b0), .ren_in(1'b1),
    .waddr_in(7'h0), .raddr_in(7'h0), .wdata_in(64'h0), .wmask_in(64'h0), .rdata_out(hi_rd));

  // a proper load enable, its register beside the pin
  AO22x1_ASAP7_75t_L u_hold0 (.A1(skip_rd[0]), .A2(read_q), .B1(q[0]), .B2(read_n), .Y(d[0]));

  // a BIST mux in front of the load enable
  AO22x1_ASAP7_75t_L u_bist1 (.A1(skip_rd[1]), .A2(mbist_n), .B1(bist_data), .B2(mbist_en), .Y(tested1));
  AO22x1_ASAP7_75t_L u_hold1 (.A1(tested1), .A2(read_q), .B1(q[1]), .B2(read_n), .Y(d[1]));

  // a hold mux under the BIST select, which is BIST logic
  AO22x1_ASAP7_75t_L u_bist_hold2 (.A1(lo_rd[0]), .A2(mbist_n), .B1(q[2]), .B2(mbist_en), .Y(d[2]));

  // a proper load enable, its register far from the pin
  AO22x1_ASAP7_75t_L u_hold3 (.A1(hi_rd[0]), .A2(read_q), .B1(q[3]), .B2(read_n), .Y(d[3]));

  // a hold mux that also drives a port
  AO22x1_ASAP7_75t_L u_hold4 (.A1(hi_rd[1]), .A2(read_q), .B1(q[4]), .B2(read_n), .Y(d[4]));
  BUFx2_ASAP7_75t_L u_out4 (.A(d[4]), .Y(read_out[4]));

  SDFHx1_ASAP7_75t_L \u_skip_table.rdata_q[0]  (.CLK(clk), .D(d[0]), .SE(1'b0), .SI(1'b0), .QN(q_n[0]));
  SDFHx1_ASAP7_75t_L \u_skip_table.rdata_q[1]  (.CLK(clk), .D(d[1]), .SE(1'b0), .SI(1'b0), .QN(q_n[1]));
  SDFHx1_ASAP7_75t_L \u_buf_lo.rdata_q[0]  (.CLK(clk), .D(d[2]), .SE(1'b0), .SI(1'b0), .QN(q_n[2]));
  SDFHx1_ASAP7_75t_L \u_buf_hi.rdata_q[0]  (.CLK(clk), .D(d[3]), .SE(1'b0), .SI(1'b0), .QN(q_n[3]));
  SDFHx1_ASAP7_75t_L \u_buf_hi.rdata_q[1]  (.CLK(clk), .D(d[4]), .SE(1'b0), .SI(1'b0), .QN(q_n[4]));
  INVx1_ASAP7_75t_L u_q0 (.A(q_n[0]), .Y(q[0]));
  INVx1_ASAP7_75t_L u_q1 (.A(q_n[1]), .Y(q[1]));
  INVx1_ASAP7_75t_L u_q2 (.A(q_n[2]), .Y(q[2]));
  INVx1_ASAP7_75t_L u_q3 (.A(q_n[3]), .Y(q[3]));
  INVx1_ASAP7_75t_L u_q4 (.A(q_n[4]), .Y(q[4]));
  BUFx2_ASAP7_75t_L u_out0 (.A(q[0]), .Y(read_out[0]));
  BUFx2_ASAP7_75t_L u_out1 (.A(q[1]), .Y(read_out[1]));
  BUFx2_ASAP7_75t_L u_out2 (.A(q[2]), .Y(read_out[2]));
  BUFx2_ASAP7_75t_L u_out3 (.A(q[3]), .Y(read_out[3]));
endmodule

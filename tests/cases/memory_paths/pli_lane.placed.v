// Memory paths bad case: a second BIST mux level, a cell on read data and a far capture register

module pli_lane (clk, mbist_en, func_addr, bist_addr, extra, read_out);
  input clk;
  input mbist_en;
  input [1:0] func_addr;
  input [1:0] bist_addr;
  input extra;
  output [4:0] read_out;
  wire mbist_n;
  wire addr0;
  wire addr0_buffered;
  wire addr1_inner;
  wire addr1;
  wire gated1;
  wire [63:0] skip_rd;
  wire [63:0] lo_rd;
  wire [63:0] hi_rd;

  INVx1_ASAP7_75t_L u_select_n (.A(mbist_en), .Y(mbist_n));

  // one mux level, with a repair buffer
  AO22x1_ASAP7_75t_L u_mux0 (.A1(mbist_en), .A2(bist_addr[0]), .B1(mbist_n), .B2(func_addr[0]), .Y(addr0));
  BUFx2_ASAP7_75t_L rebuffer1 (.A(addr0), .Y(addr0_buffered));

  // two mux levels in series
  AO22x1_ASAP7_75t_L u_mux1_inner (.A1(mbist_en), .A2(bist_addr[1]), .B1(mbist_n), .B2(func_addr[1]), .Y(addr1_inner));
  AO22x1_ASAP7_75t_L u_mux1_outer (.A1(mbist_en), .A2(bist_addr[1]), .B1(mbist_n), .B2(addr1_inner), .Y(addr1));

  fakeram_256x64 \u_skip_table.u_macro  (.clk(clk), .ce_in(1'b1), .we_in(1'b0),
    .addr_in({6'b000000, addr1, addr0_buffered}), .wd_in(64'h0), .rd_out(skip_rd));
  fakeregfile_128x64 \u_buf_lo.u_macro  (.wclk(clk), .rclk(clk), .wen_in(1'b0), .ren_in(1'b1),
    .waddr_in(7'h0), .raddr_in(7'h0), .wdata_in(64'h0), .wmask_in(64'h0), .rdata_out(lo_rd));
  fakeregfile_128x64 \u_buf_hi.u_macro  (.wclk(clk), .rclk(clk), .wen_in(1'b0), .ren_in(1'b1),
    .waddr_in(7'h0), .raddr_in(7'h0), .wdata_in(64'h0), .wmask_in(64'h0), .rdata_out(hi_rd));

  // a gate between the read pin and its register
  AND2x2_ASAP7_75t_L u_gate (.A(skip_rd[1]), .B(extra), .Y(gated1));

  SDFHx1_ASAP7_75t_L \u_skip_table.rdata_q[0]  (.CLK(clk), .D(skip_rd[0]), .SE(1'b0), .SI(1'b0), .QN(read_out[0]));
  SDFHx1_ASAP7_75t_L \u_skip_table.rdata_q[1]  (.CLK(clk), .D(gated1), .SE(1'b0), .SI(1'b0), .QN(read_out[1]));
  SDFHx1_ASAP7_75t_L \u_skip_table.rdata_q[2]  (.CLK(clk), .D(skip_rd[2]), .SE(1'b0), .SI(1'b0), .QN(read_out[2]));
  SDFHx1_ASAP7_75t_L \u_buf_lo.rdata_q[0]  (.CLK(clk), .D(lo_rd[0]), .SE(1'b0), .SI(1'b0), .QN(read_out[3]));
  SDFHx1_ASAP7_75t_L \u_buf_hi.rdata_q[0]  (.CLK(clk), .D(hi_rd[0]), .SE(1'b0), .SI(1'b0), .QN(read_out[4]));
endmodule

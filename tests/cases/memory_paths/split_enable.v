// Memory paths bad case: a read-enable select split into two cells on the BIST side
// The shape that one synthesis gave the block buffer: an AND2 takes the BIST read enable and the
// select, and an AO21 merges it with the functional enable. Its output drives the macro's read
// enable and, through the read clock gate's enable, its read clock, so both pins see two levels.

module pli_lane (clk, scan_en, mbist_en, func_re, bist_re, read_out);
  input clk;
  input scan_en;
  input mbist_en;
  input func_re;
  input bist_re;
  output [1:0] read_out;
  wire mbist_n;
  wire bist_part;
  wire read_enable;
  wire read_clock;
  wire [63:0] skip_rd;
  wire [63:0] lo_rd;
  wire [63:0] hi_rd;

  INVx1_ASAP7_75t_L u_select_n (.A(mbist_en), .Y(mbist_n));

  // the BIST side in two cells
  AND2x2_ASAP7_75t_L \u_buf_lo.u_bist_side  (.A(mbist_en), .B(bist_re), .Y(bist_part));
  AO21x1_ASAP7_75t_L \u_buf_lo.u_merge  (.A1(func_re), .A2(mbist_n), .B(bist_part), .Y(read_enable));
  ICGx1_ASAP7_75t_L \u_buf_lo.u_read_gate.u_icg  (.CLK(clk), .ENA(read_enable), .SE(scan_en), .GCLK(read_clock));

  fakeram_256x64 \u_skip_table.u_macro  (.clk(clk), .ce_in(1'b0), .we_in(1'b0),
    .addr_in(8'h00), .wd_in(64'h0), .rd_out(skip_rd));
  fakeregfile_128x64 \u_buf_lo.u_macro  (.wclk(clk), .rclk(read_clock), .wen_in(1'b0), .ren_in(read_enable),
    .waddr_in(7'h0), .raddr_in(7'h0), .wdata_in(64'h0), .wmask_in(64'h0), .rdata_out(lo_rd));
  fakeregfile_128x64 \u_buf_hi.u_macro  (.wclk(clk), .rclk(clk), .wen_in(1'b0), .ren_in(1'b0),
    .waddr_in(7'h0), .raddr_in(7'h0), .wdata_in(64'h0), .wmask_in(64'h0), .rdata_out(hi_rd));

  // read data captured beside the read pins
  SDFHx1_ASAP7_75t_L \u_buf_lo.rdata_q[0]  (.CLK(clk), .D(lo_rd[0]), .SE(1'b0), .SI(1'b0), .QN(read_out[0]));
  SDFHx1_ASAP7_75t_L \u_buf_hi.rdata_q[0]  (.CLK(clk), .D(hi_rd[0]), .SE(1'b0), .SI(1'b0), .QN(read_out[1]));
endmodule

// Block-buffer memory, 128 x 64 two port

// Synthesis keeps this module whole, so the BIST select stays one mux level in front of the macro
// and is not merged into the functional logic.
(* keep_hierarchy *)
module pli_sram_tp128x64 (
  input  logic        clk,
  input  logic        mbist_en,
  input  logic        func_we,
  input  logic [6:0]  func_waddr,
  input  logic [63:0] func_wdata,
  input  logic        func_re,
  input  logic [6:0]  func_raddr,
  input  logic        bist_we,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_re,
  input  logic [6:0]  bist_raddr,
  output logic [63:0] rdata
);

  logic        macro_we;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_re;
  logic [6:0]  macro_raddr;
  logic [63:0] macro_rdata;
  logic        read_q;
  logic [63:0] rdata_q;

  // select functional or BIST inputs
  assign macro_we    = mbist_en ? bist_we : func_we;
  assign macro_waddr = mbist_en ? bist_waddr : func_waddr;
  assign macro_wdata = mbist_en ? bist_wdata : func_wdata;
  assign macro_re    = mbist_en ? bist_re : func_re;
  assign macro_raddr = mbist_en ? bist_raddr : func_raddr;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (macro_we),
    .ren_in    (macro_re),
    .waddr_in  (macro_waddr),
    .raddr_in  (macro_raddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_rdata)
  );

  // remember a read for the next edge
  always_ff @(posedge clk) begin
    read_q <= macro_re;
  end

  // capture read data straight from the macro pins
  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata_q <= macro_rdata;
    end
  end

  assign rdata = rdata_q;

endmodule

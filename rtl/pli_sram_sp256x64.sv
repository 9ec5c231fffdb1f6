// Skip-table memory, 256 x 64 single port

// Synthesis keeps this module whole, so the BIST select stays one mux level in front of the macro
// and is not merged into the functional logic.
(* keep_hierarchy *)
module pli_sram_sp256x64 (
  input  logic        clk,
  input  logic        mbist_en,
  input  logic        func_ce,
  input  logic        func_we,
  input  logic [7:0]  func_addr,
  input  logic [63:0] func_wdata,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] rdata
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;
  logic        read_q;
  logic [63:0] rdata_q;

  // select functional or BIST inputs
  assign macro_ce    = mbist_en ? bist_ce : func_ce;
  assign macro_we    = mbist_en ? bist_we : func_we;
  assign macro_addr  = mbist_en ? bist_addr : func_addr;
  assign macro_wdata = mbist_en ? bist_wdata : func_wdata;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // remember a read for the next edge
  always_ff @(posedge clk) begin
    read_q <= macro_ce & ~macro_we;
  end

  // capture read data straight from the macro pins
  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata_q <= macro_rdata;
    end
  end

  assign rdata = rdata_q;

endmodule

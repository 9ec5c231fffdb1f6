// Lane BIST collar

module pli_lane_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_invert,
  input  logic        bist_checker,
  input  logic        bist_clear,
  output logic        skip_ce,
  output logic        skip_we,
  output logic [7:0]  skip_addr,
  output logic        buf_we,
  output logic        buf_re,
  output logic [6:0]  buf_addr,
  output logic [63:0] wdata,
  input  logic [63:0] skip_rdata,
  input  logic [63:0] buf_lo_rdata,
  input  logic [63:0] buf_hi_rdata,
  output logic [2:0]  fail
);

  logic       skip_ce_q;
  logic       skip_we_q;
  logic [7:0] addr_q;
  logic       buf_we_q;
  logic       buf_re_q;
  logic       even_q;
  logic       odd_q;
  logic [1:0] skip_check_q;
  logic [1:0] buf_check_q;
  logic [1:0] even_delay_q;
  logic [1:0] odd_delay_q;
  logic [2:0] fail_q;

  logic        buf_op;
  logic [63:0] expected;
  logic        skip_mismatch;
  logic        buf_lo_mismatch;
  logic        buf_hi_mismatch;

  // drop buffer operations in the upper half, the buffers decode seven address bits
  assign buf_op = bist_valid && !bist_addr[7];

  // drive the macros one cycle after the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_ce_q <= 1'b0;
      skip_we_q <= 1'b0;
      buf_we_q <= 1'b0;
      buf_re_q <= 1'b0;
    end else begin
      skip_ce_q <= bist_valid;
      skip_we_q <= bist_valid && bist_write;
      buf_we_q <= buf_op && bist_write;
      buf_re_q <= buf_op && !bist_write;
    end
  end

  // split the data word into even and odd bits
  always_ff @(posedge clk) begin
    addr_q <= bist_addr;
    even_q <= bist_invert ^ (bist_checker & ~bist_addr[0]);
    odd_q <= bist_invert ^ (bist_checker & bist_addr[0]);
  end

  assign skip_ce = skip_ce_q;
  assign skip_we = skip_we_q;
  assign skip_addr = addr_q;
  assign buf_we = buf_we_q;
  assign buf_re = buf_re_q;
  assign buf_addr = addr_q[6:0];
  assign wdata = {32{odd_q, even_q}};

  // delay the expected word to the capture registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_check_q <= 2'b00;
      buf_check_q <= 2'b00;
    end else begin
      skip_check_q <= {skip_check_q[0], skip_ce_q && !skip_we_q};
      buf_check_q <= {buf_check_q[0], buf_re_q};
    end
  end

  always_ff @(posedge clk) begin
    even_delay_q <= {even_delay_q[0], even_q};
    odd_delay_q <= {odd_delay_q[0], odd_q};
  end

  // compare the captured words
  assign expected = {32{odd_delay_q[1], even_delay_q[1]}};
  assign skip_mismatch = skip_rdata != expected;
  assign buf_lo_mismatch = buf_lo_rdata != expected;
  assign buf_hi_mismatch = buf_hi_rdata != expected;

  // keep sticky fail bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_q <= 3'b000;
    end else if (bist_clear) begin
      fail_q <= 3'b000;
    end else begin
      fail_q[0] <= fail_q[0] | (skip_check_q[1] & skip_mismatch);
      fail_q[1] <= fail_q[1] | (buf_check_q[1] & buf_lo_mismatch);
      fail_q[2] <= fail_q[2] | (buf_check_q[1] & buf_hi_mismatch);
    end
  end

  assign fail = fail_q;

endmodule

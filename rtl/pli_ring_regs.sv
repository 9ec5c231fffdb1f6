// Core registers behind the ring

module pli_ring_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hs_req,
  input  logic        hs_write,
  input  logic [7:0]  hs_addr,
  input  logic [15:0] hs_wdata,
  output logic        hs_ack,
  output logic [15:0] hs_rdata,
  output logic        bist_start,
  output logic        drops_clear,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [23:0] bist_fail,
  input  logic [3:0]  slot_busy,
  input  logic        union_running,
  input  logic [8:0]  fill_drop,
  input  logic [3:0]  lanes
);

  import pli_pkg::*;

  logic        settled_s;
  logic        req_s;
  logic        armed_q;
  logic        ack_q;
  logic [15:0] rdata_q;
  logic        bist_start_q;
  logic        drops_clear_q;
  logic [8:0]  drop_q;
  logic [3:0]  drop_count_q;
  logic [15:0] drops_q;

  logic        access;
  logic [15:0] read_data;
  logic [3:0]  drop_count;
  logic [16:0] drops_sum;

  // Synchronize the request. The constant bit marks the first real sample, because the
  // reset value of the request bit must not count as a request seen low.
  pli_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({1'b1, hs_req}),
    .q     ({settled_s, req_s})
  );

  // Take an access only on a request seen low since reset. After a reset of either side
  // the request may still be up from an access already served, and it must not run twice.
  assign access = req_s && armed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      ack_q <= 1'b0;
    end else if (settled_s && !req_s) begin
      armed_q <= 1'b1;
      ack_q <= 1'b0;
    end else if (access) begin
      armed_q <= 1'b0;
      ack_q <= 1'b1;
    end
  end

  // decode writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start_q <= 1'b0;
      drops_clear_q <= 1'b0;
    end else begin
      bist_start_q <= access && hs_write && hs_addr == REG_CONTROL && hs_wdata[0];
      drops_clear_q <= access && hs_write && hs_addr == REG_CONTROL && hs_wdata[1];
    end
  end

  // select read data
  always_comb begin
    unique case (hs_addr)
      REG_ID:         read_data = ENGINE_ID;
      REG_STATUS:     read_data = {7'h00, union_running, slot_busy, 1'b0, |bist_fail, bist_done, bist_running};
      REG_BIST_FAIL0: read_data = bist_fail[15:0];
      REG_BIST_FAIL1: read_data = {bist_done, 7'h00, bist_fail[23:16]};
      REG_FILL_DROPS: read_data = drops_q;
      REG_LANES:      read_data = {12'h000, lanes};
      default:        read_data = 16'h0000;
    endcase
  end

  // Keep the read data out of reset, so it stays stable for the ring side
  // while a core reset clears the acknowledge.
  always_ff @(posedge clk) begin
    if (access && !hs_write) begin
      rdata_q <= read_data;
    end
  end

  // count dropped fill beats
  always_comb begin
    drop_count = 4'd0;
    for (int lane = 0; lane < 9; lane++) begin
      drop_count = drop_count + 4'(drop_q[lane]);
    end
  end

  assign drops_sum = {1'b0, drops_q} + {13'h0000, drop_count_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q <= 9'h000;
      drop_count_q <= 4'd0;
      drops_q <= 16'h0000;
    end else begin
      drop_q <= fill_drop;
      drop_count_q <= drop_count;
      if (drops_clear_q) begin
        drops_q <= 16'h0000;
      end else if (drops_sum[16]) begin
        drops_q <= 16'hFFFF;
      end else begin
        drops_q <= drops_sum[15:0];
      end
    end
  end

  assign hs_ack = ack_q;
  assign hs_rdata = rdata_q;
  assign bist_start = bist_start_q;
  assign drops_clear = drops_clear_q;

endmodule

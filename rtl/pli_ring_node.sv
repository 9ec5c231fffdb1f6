// Register-ring node

module pli_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_in,
  output logic [15:0] ring_out,
  input  logic        core_in_reset,
  output logic        hs_req,
  output logic        hs_write,
  output logic [7:0]  hs_addr,
  output logic [15:0] hs_wdata,
  input  logic        hs_ack,
  input  logic [15:0] hs_rdata
);

  import pli_pkg::*;

  logic        settled_s;
  logic        core_reset_s;
  logic        ack_s;

  logic [15:0] out_q;
  logic        data_next_q;
  logic        reply_q;
  logic [15:0] reply_data_q;
  logic        take_write_q;
  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [15:0] wdata_q;
  logic        data_valid_q;
  logic [15:0] data_q;

  logic        header;
  logic        start_bit;
  logic        write_bit;
  logic [3:0]  hop;
  logic [1:0]  status;
  logic [7:0]  address;
  logic        own;
  logic        pass_on;
  logic        is_id;
  logic        is_core;
  logic        busy;
  logic        hit;
  logic [1:0]  answer;
  logic        answer_reply;
  logic [15:0] answer_data;
  logic        start_read;
  logic        start_write;
  logic        consume;
  logic        complete;

  // Synchronize the core state and the acknowledge. The constant bit rises together with
  // the first real samples, so no core access is decided on the reset value of the others.
  pli_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({1'b1, core_in_reset, hs_ack}),
    .q     ({settled_s, core_reset_s, ack_s})
  );

  // split the arriving word
  assign start_bit = ring_in[15];
  assign write_bit = ring_in[14];
  assign hop = ring_in[13:10];
  assign status = ring_in[9:8];
  assign address = ring_in[7:0];

  assign header = start_bit && !data_next_q;
  assign own = header && status == RING_NONE && hop == 4'd0;
  assign pass_on = header && status == RING_NONE && hop != 4'd0;
  assign is_id = address == REG_ID;
  assign is_core = address >= REG_CONTROL && address <= REG_LANES;
  assign busy = req_q || ack_s;
  assign hit = data_valid_q && addr_q == address;
  assign complete = req_q && ack_s;

  // answer an owned header
  always_comb begin
    answer = RING_DONE;
    answer_reply = !write_bit;
    answer_data = 16'h0000;
    start_read = 1'b0;
    start_write = 1'b0;
    consume = 1'b0;
    if (is_id) begin
      answer_data = ENGINE_ID;
    end else if (!is_core) begin
      answer_data = 16'h0000;
    end else if (core_reset_s) begin
      answer = RING_ERROR;
      answer_reply = 1'b0;
    end else if (!settled_s) begin
      answer = RING_RETRY;
      answer_reply = 1'b0;
    end else if (write_bit) begin
      answer = busy ? RING_RETRY : RING_DONE;
      start_write = !busy;
    end else if (hit) begin
      answer_data = data_q;
      consume = 1'b1;
    end else begin
      answer = RING_RETRY;
      answer_reply = 1'b0;
      start_read = !busy;
    end
    if (!own) begin
      start_read = 1'b0;
      start_write = 1'b0;
      consume = 1'b0;
    end
  end

  // forward or answer each word
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_q <= 16'h0000;
      data_next_q <= 1'b0;
      reply_q <= 1'b0;
    end else begin
      data_next_q <= header;
      reply_q <= own && answer_reply;
      if (own) begin
        out_q <= {ring_in[15:10], answer, ring_in[7:0]};
      end else if (pass_on) begin
        out_q <= {ring_in[15:14], hop - 4'd1, ring_in[9:0]};
      end else if (reply_q) begin
        out_q <= reply_data_q;
      end else begin
        out_q <= ring_in;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    reply_data_q <= answer_data;
  end

  // run the handshake, and give it up while the core is in reset
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      take_write_q <= 1'b0;
      req_q <= 1'b0;
      data_valid_q <= 1'b0;
    end else if (core_reset_s) begin
      take_write_q <= 1'b0;
      req_q <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      take_write_q <= start_write;
      if (start_read) begin
        req_q <= 1'b1;
        data_valid_q <= 1'b0;
      end else if (take_write_q) begin
        req_q <= 1'b1;
      end else if (complete) begin
        req_q <= 1'b0;
        data_valid_q <= !write_q;
      end
      if (start_write || consume) begin
        data_valid_q <= 1'b0;
      end
    end
  end

  // hold the access while the request is up
  always_ff @(posedge ring_clk) begin
    if (start_read || start_write) begin
      write_q <= start_write;
      addr_q <= address;
    end
    if (take_write_q) begin
      wdata_q <= ring_in;
    end
    if (complete && !write_q) begin
      data_q <= hs_rdata;
    end
  end

  assign hs_req = req_q;
  assign hs_write = write_q;
  assign hs_addr = addr_q;
  assign hs_wdata = wdata_q;

  // idle at once while the ring is in reset
  assign ring_out = ring_rst_n ? out_q : 16'h0000;

endmodule

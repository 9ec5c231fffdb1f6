// Lane partition

module pli_lane
  import pli_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] lane_id,

  input  logic cmd_valid,
  input  logic cmd_start,
  input  logic [1:0] cmd_slot,
  input  logic cmd_union,
  input  logic [7:0] cmd_mask,
  output logic [3:0] cmd_quiet,

  output logic head_valid,
  output logic [1:0] head_slot,
  output logic head_ready,
  output logic head_end,
  output logic [31:0] head_id,
  input  logic cand_valid,
  input  logic [1:0] cand_slot,
  input  logic cand_match,
  input  logic [31:0] cand_id,

  output logic strm_valid,
  output logic strm_end,
  output logic [31:0] strm_id,
  input  logic strm_credit,

  input  logic fill_valid,
  input  logic [1:0] fill_slot,
  input  logic fill_kind,
  input  logic fill_last,
  input  logic [255:0] fill_data,
  output logic fill_credit,
  output logic fill_drop,

  output logic breq_valid,
  output logic [47:0] breq_data,
  input  logic breq_credit,

  input  logic bist_valid,
  input  logic bist_write,
  input  logic [7:0] bist_addr,
  input  logic bist_invert,
  input  logic bist_checker,
  input  logic bist_clear,
  output logic [2:0] bist_fail,

  // test pins reach the scan flops when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic mbist_en,
  output logic [7:0] scan_out
);

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // reset, identity and command port registers
  logic lane_rst_n;
  logic [2:0] lane_id_q;
  logic mbist_en_q;
  logic cmd_valid_q;
  logic cmd_start_q;
  logic [1:0] cmd_slot_q;
  logic cmd_union_q;
  logic [7:0] cmd_mask_q;
  logic breq_credit_q;

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
    lane_id_q <= lane_id;
    mbist_en_q <= mbist_en;
    cmd_valid_q <= cmd_valid;
    cmd_start_q <= cmd_start;
    cmd_slot_q <= cmd_slot;
    cmd_union_q <= cmd_union;
    cmd_mask_q <= cmd_mask;
    breq_credit_q <= breq_credit;
  end

  // decode the slot command
  logic [3:0] slot_start;
  logic [3:0] slot_stop;
  logic start_part;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_start[s] = cmd_valid_q & cmd_start_q & (cmd_slot_q == 2'(s));
      slot_stop[s] = cmd_valid_q & ~cmd_start_q & (cmd_slot_q == 2'(s));
    end
  end

  assign start_part = cmd_mask_q[lane_id_q];

  // unit connections
  logic [3:0] slot_active;
  logic [3:0] slot_union;
  logic [3:0] slot_decode;
  logic [3:0] slot_end;
  logic [3:0] slot_idle;
  logic [3:0][5:0] blk_width;
  logic [3:0][7:0] blk_count;
  logic [3:0][6:0] blk_word;
  logic [3:0] base_load;
  logic [3:0][31:0] base_value;
  logic [3:0] blk_done;
  logic [3:0][6:0] fill_word;
  logic [3:0] fill_answered;
  logic [3:0] skip_loaded;
  logic table_busy;
  logic [3:0][31:0] target_id;
  logic [3:0] target_match;
  logic group_valid;
  logic [1:0] group_slot;
  logic [3:0] group_mask;
  logic [3:0][31:0] group_id;
  logic [3:0] group_full;

  // memory ports
  logic table_re;
  logic [7:0] table_raddr;
  logic table_we;
  logic [7:0] table_waddr;
  logic [63:0] table_wdata;
  logic [63:0] table_rdata;
  logic buf_we;
  logic [6:0] buf_waddr;
  logic [127:0] buf_wdata;
  logic buf_re;
  logic [6:0] buf_raddr;
  logic [63:0] buf_lo_rdata;
  logic [63:0] buf_hi_rdata;

  pli_lane_walker u_walker (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .lane_id       (lane_id_q),
    .slot_start    (slot_start),
    .slot_stop     (slot_stop),
    .start_part    (start_part),
    .start_union   (cmd_union_q),
    .cmd_quiet     (cmd_quiet),
    .slot_active   (slot_active),
    .slot_union    (slot_union),
    .slot_decode   (slot_decode),
    .slot_end      (slot_end),
    .slot_idle     (slot_idle),
    .blk_width     (blk_width),
    .blk_count     (blk_count),
    .blk_word      (blk_word),
    .base_load     (base_load),
    .base_value    (base_value),
    .blk_done      (blk_done),
    .fill_word     (fill_word),
    .fill_answered (fill_answered),
    .skip_loaded   (skip_loaded),
    .table_busy    (table_busy),
    .target_id     (target_id),
    .target_match  (target_match),
    .table_re      (table_re),
    .table_raddr   (table_raddr),
    .table_rdata   (table_rdata),
    .breq_credit   (breq_credit_q),
    .breq_valid    (breq_valid),
    .breq_data     (breq_data)
  );

  pli_lane_fill u_fill (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .fill_valid    (fill_valid),
    .fill_slot     (fill_slot),
    .fill_kind     (fill_kind),
    .fill_last     (fill_last),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit),
    .fill_drop     (fill_drop),
    .slot_start    (slot_start),
    .slot_active   (slot_active),
    .slot_idle     (slot_idle),
    .fill_word     (fill_word),
    .fill_answered (fill_answered),
    .skip_loaded   (skip_loaded),
    .table_busy    (table_busy),
    .buf_we        (buf_we),
    .buf_waddr     (buf_waddr),
    .buf_wdata     (buf_wdata),
    .table_we      (table_we),
    .table_waddr   (table_waddr),
    .table_wdata   (table_wdata)
  );

  pli_lane_decoder u_decoder (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .slot_active (slot_active),
    .slot_decode (slot_decode),
    .blk_width   (blk_width),
    .blk_count   (blk_count),
    .blk_word    (blk_word),
    .fill_word   (fill_word),
    .base_load   (base_load),
    .base_value  (base_value),
    .group_full  (group_full),
    .buf_re      (buf_re),
    .buf_raddr   (buf_raddr),
    .buf_rdata   ({buf_hi_rdata, buf_lo_rdata}),
    .group_valid (group_valid),
    .group_slot  (group_slot),
    .group_mask  (group_mask),
    .group_id    (group_id),
    .blk_done    (blk_done)
  );

  pli_lane_head u_head (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .cand_valid   (cand_valid),
    .cand_slot    (cand_slot),
    .cand_match   (cand_match),
    .cand_id      (cand_id),
    .head_valid   (head_valid),
    .head_slot    (head_slot),
    .head_ready   (head_ready),
    .head_end     (head_end),
    .head_id      (head_id),
    .strm_credit  (strm_credit),
    .strm_valid   (strm_valid),
    .strm_end     (strm_end),
    .strm_id      (strm_id),
    .slot_start   (slot_start),
    .slot_stop    (slot_stop),
    .slot_active  (slot_active),
    .slot_union   (slot_union),
    .slot_end     (slot_end),
    .group_valid  (group_valid),
    .group_slot   (group_slot),
    .group_mask   (group_mask),
    .group_id     (group_id),
    .group_full   (group_full),
    .target_id    (target_id),
    .target_match (target_match)
  );

  // BIST port registers
  logic bist_valid_q;
  logic bist_write_q;
  logic [7:0] bist_addr_q;
  logic bist_invert_q;
  logic bist_checker_q;
  logic bist_clear_q;
  logic [2:0] bist_fail_next;

  always_ff @(posedge clk) begin
    bist_valid_q <= bist_valid;
    bist_write_q <= bist_write;
    bist_addr_q <= bist_addr;
    bist_invert_q <= bist_invert;
    bist_checker_q <= bist_checker;
    bist_clear_q <= bist_clear;
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      bist_fail <= 3'd0;
    end else begin
      bist_fail <= bist_fail_next;
    end
  end

  // BIST collar
  logic bist_skip_ce;
  logic bist_skip_we;
  logic [7:0] bist_skip_addr;
  logic bist_buf_we;
  logic bist_buf_re;
  logic [6:0] bist_buf_addr;
  logic [63:0] bist_wdata;

  pli_lane_bist u_bist (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .bist_valid   (bist_valid_q),
    .bist_write   (bist_write_q),
    .bist_addr    (bist_addr_q),
    .bist_invert  (bist_invert_q),
    .bist_checker (bist_checker_q),
    .bist_clear   (bist_clear_q),
    .skip_ce      (bist_skip_ce),
    .skip_we      (bist_skip_we),
    .skip_addr    (bist_skip_addr),
    .buf_we       (bist_buf_we),
    .buf_re       (bist_buf_re),
    .buf_addr     (bist_buf_addr),
    .wdata        (bist_wdata),
    .skip_rdata   (table_rdata),
    .buf_lo_rdata (buf_lo_rdata),
    .buf_hi_rdata (buf_hi_rdata),
    .fail         (bist_fail_next)
  );

  // skip table, fill writes ahead of reads
  pli_sram_sp256x64 u_skip_table (
    .clk        (clk),
    .mbist_en   (mbist_en_q),
    .func_ce    (table_we | table_re),
    .func_we    (table_we),
    .func_addr  (table_we ? table_waddr : table_raddr),
    .func_wdata (table_wdata),
    .bist_ce    (bist_skip_ce),
    .bist_we    (bist_skip_we),
    .bist_addr  (bist_skip_addr),
    .bist_wdata (bist_wdata),
    .rdata      (table_rdata)
  );

  // block buffer, two halves of one word
  pli_sram_tp128x64 u_buf_lo (
    .clk        (clk),
    .mbist_en   (mbist_en_q),
    .func_we    (buf_we),
    .func_waddr (buf_waddr),
    .func_wdata (buf_wdata[63:0]),
    .func_re    (buf_re),
    .func_raddr (buf_raddr),
    .bist_we    (bist_buf_we),
    .bist_waddr (bist_buf_addr),
    .bist_wdata (bist_wdata),
    .bist_re    (bist_buf_re),
    .bist_raddr (bist_buf_addr),
    .rdata      (buf_lo_rdata)
  );

  pli_sram_tp128x64 u_buf_hi (
    .clk        (clk),
    .mbist_en   (mbist_en_q),
    .func_we    (buf_we),
    .func_waddr (buf_waddr),
    .func_wdata (buf_wdata[127:64]),
    .func_re    (buf_re),
    .func_raddr (buf_raddr),
    .bist_we    (bist_buf_we),
    .bist_waddr (bist_buf_addr),
    .bist_wdata (bist_wdata),
    .bist_re    (bist_buf_re),
    .bist_raddr (bist_buf_addr),
    .rdata      (buf_hi_rdata)
  );

endmodule

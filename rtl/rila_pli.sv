// Rila-PLI engine top

module rila_pli #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // query commands
  input  logic         qcmd_valid,
  output logic         qcmd_ready,
  input  logic [63:0]  qcmd_data,

  // results
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_id,
  output logic [7:0]   res_mask,
  output logic [1:0]   res_slot,
  output logic         res_last,

  // fill beats
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,
  input  logic [2:0]   fill_lane,
  input  logic [1:0]   fill_slot,
  input  logic         fill_kind,
  input  logic         fill_last,

  // block requests
  output logic         breq_valid,
  input  logic         breq_ready,
  output logic [47:0]  breq_data,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in,
  output logic [15:0]  ring_out,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         mbist_en,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out
);

  import pli_pkg::*;

  localparam logic [7:0] PRESENT = 8'((1 << LANES) - 1);

  // reset synchronizers
  logic core_rst_n;
  logic ring_rst_sync_n;

  pli_reset_sync u_core_rst (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  pli_reset_sync u_ring_rst (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_sync_n)
  );

  // Give every lane its own reset register, placed at the lane. The keep attribute stops synthesis
  // from joining the eight equal registers into one.
  (* keep *) logic [7:0] lane_rst_n;

  always_ff @(posedge clk) begin
    lane_rst_n <= {8{core_rst_n}};
  end

  // lane-side buses
  logic         cmd_valid;
  logic         cmd_start;
  logic [1:0]   cmd_slot;
  logic         cmd_union;
  logic [7:0]   cmd_mask;
  logic [31:0]  lane_quiet;

  logic [7:0]   head_valid;
  logic [15:0]  head_slot;
  logic [7:0]   head_ready;
  logic [7:0]   head_end;
  logic [255:0] head_id;

  logic         cand_out_valid;
  logic [1:0]   cand_out_slot;
  logic         cand_out_match;
  logic [31:0]  cand_out_id;
  logic [7:0]   cand_out_mask;

  logic [7:0]   strm_valid;
  logic [7:0]   strm_end;
  logic [255:0] strm_id;
  logic [7:0]   strm_credit;

  logic [7:0]   beat_valid;
  logic [255:0] beat_data;
  logic [1:0]   beat_slot;
  logic         beat_kind;
  logic         beat_last;
  logic [7:0]   lane_fill_credit;
  logic [7:0]   lane_fill_drop;

  logic [7:0]   lane_breq_valid;
  logic [383:0] lane_breq_data;
  logic [7:0]   lane_breq_credit;

  logic         bist_valid;
  logic         bist_write;
  logic [7:0]   bist_addr;
  logic         bist_invert;
  logic         bist_checker;
  logic         bist_clear;
  logic [23:0]  lane_bist_fail;

  // lanes
  for (genvar k = 0; k < 8; k++) begin : g_lane
    if (k < LANES) begin : g_built
      pli_lane u_lane (
        .clk(clk),
        .rst_n(lane_rst_n[k]),
        .lane_id(3'(k)),
        .cmd_valid(cmd_valid),
        .cmd_start(cmd_start),
        .cmd_slot(cmd_slot),
        .cmd_union(cmd_union),
        .cmd_mask(cmd_mask),
        .cmd_quiet(lane_quiet[4*k +: 4]),
        .head_valid(head_valid[k]),
        .head_slot(head_slot[2*k +: 2]),
        .head_ready(head_ready[k]),
        .head_end(head_end[k]),
        .head_id(head_id[32*k +: 32]),
        .cand_valid(cand_out_valid),
        .cand_slot(cand_out_slot),
        .cand_match(cand_out_match),
        .cand_id(cand_out_id),
        .strm_valid(strm_valid[k]),
        .strm_end(strm_end[k]),
        .strm_id(strm_id[32*k +: 32]),
        .strm_credit(strm_credit[k]),
        .fill_valid(beat_valid[k]),
        .fill_slot(beat_slot),
        .fill_kind(beat_kind),
        .fill_last(beat_last),
        .fill_data(beat_data),
        .fill_credit(lane_fill_credit[k]),
        .fill_drop(lane_fill_drop[k]),
        .breq_valid(lane_breq_valid[k]),
        .breq_data(lane_breq_data[48*k +: 48]),
        .breq_credit(lane_breq_credit[k]),
        .bist_valid(bist_valid),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_invert(bist_invert),
        .bist_checker(bist_checker),
        .bist_clear(bist_clear),
        .bist_fail(lane_bist_fail[3*k +: 3]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .mbist_en(mbist_en),
        .scan_in(scan_in[8*k+8 +: 8]),
        .scan_out(scan_out[8*k+8 +: 8])
      );
    end else begin : g_absent
      assign lane_quiet[4*k +: 4] = 4'hF;
      assign head_valid[k] = 1'b0;
      assign head_slot[2*k +: 2] = 2'b00;
      assign head_ready[k] = 1'b0;
      assign head_end[k] = 1'b0;
      assign head_id[32*k +: 32] = '0;
      assign strm_valid[k] = 1'b0;
      assign strm_end[k] = 1'b0;
      assign strm_id[32*k +: 32] = '0;
      assign lane_fill_credit[k] = 1'b0;
      assign lane_fill_drop[k] = 1'b0;
      assign lane_breq_valid[k] = 1'b0;
      assign lane_breq_data[48*k +: 48] = '0;
      assign lane_bist_fail[3*k +: 3] = 3'b000;
      assign scan_out[8*k+8 +: 8] = 8'h00;
    end
  end

  // Top chains are stitched after placement
  assign scan_out[7:0] = 8'h00;

  // command port
  logic        qcmd_head_valid;
  logic        qcmd_take;
  logic [10:0] qcmd_head;
  logic        qcmd_skid_ready;

  pli_skid #(
    .WIDTH(11)
  ) u_qcmd_skid (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(qcmd_valid),
    .in_ready(qcmd_skid_ready),
    .in_data({qcmd_data[15:8], qcmd_data[2:0]}),
    .out_valid(qcmd_head_valid),
    .out_ready(qcmd_take),
    .out_data(qcmd_head)
  );

  // sequencer
  logic         union_start;
  logic [7:0]   union_lanes;
  logic [1:0]   union_slot;
  logic         union_running;
  logic         union_end;
  logic         cand_valid;
  logic [1:0]   cand_slot;
  logic [31:0]  cand_id;
  logic         cand_match;
  logic         cand_end;
  logic         cand_any;
  logic         push_valid;
  logic [1:0]   push_slot;
  logic         push_last;
  logic [31:0]  push_id;
  logic         push_room;
  logic         empty_valid;
  logic [1:0]   empty_slot;
  logic         done_valid;
  logic [1:0]   done_slot;
  logic [3:0]   slot_busy;

  pli_seq #(
    .LANES(LANES)
  ) u_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .qcmd_valid(qcmd_head_valid),
    .qcmd_take(qcmd_take),
    .qcmd_slot(qcmd_head[1:0]),
    .qcmd_union(qcmd_head[2]),
    .qcmd_mask(qcmd_head[10:3]),
    .cmd_valid(cmd_valid),
    .cmd_start(cmd_start),
    .cmd_slot(cmd_slot),
    .cmd_union(cmd_union),
    .cmd_mask(cmd_mask),
    .lane_quiet(lane_quiet),
    .union_start(union_start),
    .union_lanes(union_lanes),
    .union_slot(union_slot),
    .union_running(union_running),
    .union_end(union_end),
    .cand_out_valid(cand_out_valid),
    .cand_out_slot(cand_out_slot),
    .cand_out_match(cand_out_match),
    .cand_out_id(cand_out_id),
    .cand_out_mask(cand_out_mask),
    .cand_valid(cand_valid),
    .cand_slot(cand_slot),
    .cand_id(cand_id),
    .cand_match(cand_match),
    .cand_end(cand_end),
    .cand_any(cand_any),
    .push_valid(push_valid),
    .push_slot(push_slot),
    .push_last(push_last),
    .push_id(push_id),
    .push_room(push_room),
    .empty_valid(empty_valid),
    .empty_slot(empty_slot),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .slot_busy(slot_busy)
  );

  // candidate tree
  pli_cand_tree u_cand_tree (
    .clk(clk),
    .rst_n(core_rst_n),
    .token_valid(cand_out_valid),
    .token_slot(cand_out_slot),
    .token_mask(cand_out_mask),
    .head_valid(head_valid),
    .head_slot(head_slot),
    .head_ready(head_ready),
    .head_end(head_end),
    .head_id(head_id),
    .cand_valid(cand_valid),
    .cand_slot(cand_slot),
    .cand_id(cand_id),
    .cand_match(cand_match),
    .cand_end(cand_end),
    .cand_any(cand_any)
  );

  // merge network on its own gated clock
  logic         merge_clk;
  logic         merge_enable;
  logic         merge_busy;
  logic         merge_valid;
  logic         merge_ready;
  logic [255:0] merge_id;
  logic [7:0]   merge_mask;
  logic         merge_last;

  logic         merge_live;
  logic [7:0]   merge_credit;
  logic         merge_out_valid;

  assign merge_enable = union_running | union_start | merge_busy | !core_rst_n;

  // Outputs of the network repeat their last value while its clock is stopped, so pass them
  // only in cycles that follow a clocked edge
  always_ff @(posedge clk) begin
    merge_live <= merge_enable | test_mode;
  end

  assign strm_credit = merge_credit & {8{merge_live}};
  assign merge_valid = merge_out_valid & merge_live;

  pli_clock_gate u_merge_gate (
    .clk(clk),
    .enable(merge_enable),
    .test_enable(test_mode),
    .gclk(merge_clk)
  );

  pli_merge_net #(
    .LANES(LANES)
  ) u_merge (
    .clk(merge_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .start(union_start),
    .lane_active(union_lanes),
    .strm_valid(strm_valid),
    .strm_end(strm_end),
    .strm_id(strm_id),
    .strm_credit(merge_credit),
    .out_valid(merge_out_valid),
    .out_id(merge_id),
    .out_mask(merge_mask),
    .out_last(merge_last),
    .out_ready(merge_ready),
    .busy(merge_busy)
  );

  // result port
  logic res_port_valid;

  pli_result_arb u_result_arb (
    .clk(clk),
    .rst_n(core_rst_n),
    .union_valid(merge_valid),
    .union_ready(merge_ready),
    .union_id(merge_id),
    .union_mask(merge_mask),
    .union_last(merge_last),
    .union_slot(union_slot),
    .union_end(union_end),
    .push_valid(push_valid),
    .push_slot(push_slot),
    .push_last(push_last),
    .push_id(push_id),
    .push_room(push_room),
    .empty_valid(empty_valid),
    .empty_slot(empty_slot),
    .res_valid(res_port_valid),
    .res_ready(res_ready),
    .res_id(res_id),
    .res_mask(res_mask),
    .res_slot(res_slot),
    .res_last(res_last),
    .done_valid(done_valid),
    .done_slot(done_slot)
  );

  // fill port
  logic fill_port_ready;
  logic fill_absent_drop;

  pli_fill_dist #(
    .LANES(LANES)
  ) u_fill_dist (
    .clk(clk),
    .rst_n(core_rst_n),
    .fill_valid(fill_valid),
    .fill_ready(fill_port_ready),
    .fill_data(fill_data),
    .fill_lane(fill_lane),
    .fill_slot(fill_slot),
    .fill_kind(fill_kind),
    .fill_last(fill_last),
    .lane_valid(beat_valid),
    .beat_data(beat_data),
    .beat_slot(beat_slot),
    .beat_kind(beat_kind),
    .beat_last(beat_last),
    .lane_credit(lane_fill_credit),
    .drop(fill_absent_drop)
  );

  // block-request port
  logic breq_skid_valid;

  pli_breq_arb #(
    .LANES(LANES)
  ) u_breq_arb (
    .clk(clk),
    .rst_n(core_rst_n),
    .lane_valid(lane_breq_valid),
    .lane_data(lane_breq_data),
    .lane_credit(lane_breq_credit),
    .breq_valid(breq_skid_valid),
    .breq_ready(breq_ready),
    .breq_data(breq_data)
  );

  // Hold every handshake output low while the core is in reset
  assign qcmd_ready = qcmd_skid_ready & core_rst_n;
  assign res_valid = res_port_valid & core_rst_n;
  assign fill_ready = fill_port_ready & core_rst_n;
  assign breq_valid = breq_skid_valid & core_rst_n;

  // BIST controller
  logic       bist_start;
  logic       bist_running;
  logic       bist_done;
  logic       bist_ctrl_valid;
  logic       bist_ctrl_write;
  logic [7:0] bist_ctrl_addr;
  logic       bist_ctrl_invert;
  logic       bist_ctrl_checker;
  logic       bist_ctrl_clear;
  logic [23:0] bist_fail;

  pli_bist_ctrl u_bist (
    .clk(clk),
    .rst_n(core_rst_n),
    .mbist_en(mbist_en),
    .start(bist_start),
    .running(bist_running),
    .done(bist_done),
    .bist_valid(bist_ctrl_valid),
    .bist_write(bist_ctrl_write),
    .bist_addr(bist_ctrl_addr),
    .bist_invert(bist_ctrl_invert),
    .bist_checker(bist_ctrl_checker),
    .bist_clear(bist_ctrl_clear)
  );

  // register the bus toward the lanes
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_valid <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_valid <= bist_ctrl_valid;
      bist_clear <= bist_ctrl_clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_write <= bist_ctrl_write;
    bist_addr <= bist_ctrl_addr;
    bist_invert <= bist_ctrl_invert;
    bist_checker <= bist_ctrl_checker;
  end

  // collect fail bits
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= lane_bist_fail;
    end
  end

  // The core registers take the drop pulses into a register of their own
  logic [8:0] fill_drop;

  assign fill_drop = {fill_absent_drop, lane_fill_drop & PRESENT};

  // register ring
  logic        core_in_reset;
  logic        hs_req;
  logic        hs_write;
  logic [7:0]  hs_addr;
  logic [15:0] hs_wdata;
  logic        hs_ack;
  logic [15:0] hs_rdata;
  logic        drops_clear;

  assign core_in_reset = !core_rst_n;

  pli_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_sync_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .core_in_reset(core_in_reset),
    .hs_req(hs_req),
    .hs_write(hs_write),
    .hs_addr(hs_addr),
    .hs_wdata(hs_wdata),
    .hs_ack(hs_ack),
    .hs_rdata(hs_rdata)
  );

  // The drop counter clears itself, so drops_clear is left open
  pli_ring_regs u_ring_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .hs_req(hs_req),
    .hs_write(hs_write),
    .hs_addr(hs_addr),
    .hs_wdata(hs_wdata),
    .hs_ack(hs_ack),
    .hs_rdata(hs_rdata),
    .bist_start(bist_start),
    .drops_clear(drops_clear),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .slot_busy(slot_busy),
    .union_running(union_running),
    .fill_drop(fill_drop),
    .lanes(4'(LANES))
  );

endmodule

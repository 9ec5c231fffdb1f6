// Union merge network

module pli_merge_net
  import pli_pkg::*;
#(
  parameter int LANES = 8,
  parameter int CREDITS = STRM_CREDITS,
  // With unequal lane counts under its two inputs the root idles one cycle in four or eight
  // unless it has a second tail row. Two rows keep a union of fewer lanes than are built at one
  // ID a cycle for each of its lanes, for 264 more flops than one row.
  parameter int ROOT_ROWS = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  // test_mode is kept for a uniform port list, the network has no test logic
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          test_mode,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic          start,
  input  logic [7:0]    lane_active,

  input  logic [7:0]    strm_valid,
  input  logic [7:0]    strm_end,
  input  logic [255:0]  strm_id,
  output logic [7:0]    strm_credit,

  output logic          out_valid,
  output logic [255:0]  out_id,
  output logic [7:0]    out_mask,
  output logic          out_last,
  input  logic          out_ready,

  output logic          busy
);

  // a leaf input holds every credit of its lane, two in the heads
  localparam int LEAF_ROWS = CREDITS - 2;

  // check the credit count against the leaf heads and the credit counter
  if (CREDITS < 3 || CREDITS > 7) begin : g_bad_credits
    $error("pli_merge_net: CREDITS is %0d, it must be 3 to 7", CREDITS);
  end

  logic [7:0]    lane_push;
  logic [7:0]    lane_stop;
  logic [263:0]  lane_keys;
  logic [15:0]   leaf_popped;
  logic [3:0]    leaf_valid;
  logic [263:0]  leaf_keys;
  logic [263:0]  leaf_sorted;
  logic [3:0]    leaf_ready;
  logic [1:0]    middle_valid;
  logic [263:0]  middle_keys;
  logic [263:0]  middle_sorted;
  logic [1:0]    middle_ready;
  logic          root_valid;
  logic          root_ready;
  logic [263:0]  root_keys;
  logic [263:0]  root_partial;
  logic          beat_ready;
  logic          root_done;
  logic [7:0]    root_end;
  logic          finish;
  logic          running;
  logic [7:0]    credit_idle;

  // lanes at or above LANES never stream
  for (genvar l = 0; l < 8; l++) begin : g_lane
    if (l < LANES) begin : g_built
      assign lane_push[l] = strm_valid[l];
      assign lane_stop[l] = start && !lane_active[l];

      pli_merge_credit u_credit (
        .clk    (clk),
        .rst_n  (rst_n),
        .freed  (2'(leaf_popped[2*l]) + 2'(leaf_popped[2*l+1]) + 2'(strm_valid[l] && strm_end[l])),
        .credit (strm_credit[l]),
        .idle   (credit_idle[l])
      );
    end else begin : g_absent
      assign lane_push[l] = 1'b0;
      assign lane_stop[l] = start;
      assign strm_credit[l] = 1'b0;
      assign credit_idle[l] = 1'b1;
    end
    assign lane_keys[l*33 +: 33] = {strm_end[l], strm_id[l*32 +: 32]};
  end

  // leaf units, two IDs a cycle
  for (genvar u = 0; u < 4; u++) begin : g_leaf
    pli_merge_unit #(.W(2), .ROWS(LEAF_ROWS)) u_unit (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (finish),
      .in_push   (lane_push[2*u +: 2]),
      .in_keys   (lane_keys[2*u*33 +: 66]),
      .in_stop   (lane_stop[2*u +: 2]),
      .in_space  (),
      .in_popped (leaf_popped[4*u +: 4]),
      .out_ready (leaf_ready[u]),
      .out_valid (leaf_valid[u]),
      .out_keys  (leaf_keys[u*66 +: 66])
    );

    pli_bitonic_merge #(.W(2)) u_sort (
      .in_keys  (leaf_keys[u*66 +: 66]),
      .out_keys (leaf_sorted[u*66 +: 66])
    );
  end

  // Middle units, four IDs a cycle. They count their own pops as space, which saves a tail
  // slot. The root counts its registered state only, so out_ready reaches no unit upstream.
  for (genvar u = 0; u < 2; u++) begin : g_middle
    pli_merge_unit #(.W(4), .POP_SPACE(1'b1)) u_unit (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (finish),
      .in_push   (leaf_valid[2*u +: 2]),
      .in_keys   (leaf_sorted[u*132 +: 132]),
      .in_stop   (2'b00),
      .in_space  (leaf_ready[2*u +: 2]),
      .in_popped (),
      .out_ready (middle_ready[u]),
      .out_valid (middle_valid[u]),
      .out_keys  (middle_keys[u*132 +: 132])
    );

    pli_bitonic_merge #(.W(4)) u_sort (
      .in_keys  (middle_keys[u*132 +: 132]),
      .out_keys (middle_sorted[u*132 +: 132])
    );
  end

  // root unit, eight IDs a cycle
  pli_merge_unit #(.W(8), .ROWS(ROOT_ROWS)) u_root (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (finish),
    .in_push   (middle_valid),
    .in_keys   (middle_sorted),
    .in_stop   (2'b00),
    .in_space  (middle_ready),
    .in_popped (),
    .out_ready (root_ready),
    .out_valid (root_valid),
    .out_keys  (root_keys)
  );

  // first two stages ahead of the beat register
  pli_bitonic_merge #(.W(8), .FIRST(0), .LAST(2)) u_root_sort (
    .in_keys  (root_keys),
    .out_keys (root_partial)
  );

  // stop the root after the end item
  assign root_ready = beat_ready && !root_done;

  for (genvar j = 0; j < 8; j++) begin : g_root_end
    assign root_end[j] = root_keys[j*33 + 32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || finish)
      root_done <= 1'b0;
    else if (root_valid && |root_end)
      root_done <= 1'b1;
  end

  pli_merge_output u_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (root_valid),
    .in_keys     (root_partial),
    .in_unsorted (root_keys),
    .in_ready    (beat_ready),
    .out_valid   (out_valid),
    .out_id      (out_id),
    .out_mask    (out_mask),
    .out_last    (out_last),
    .out_ready   (out_ready),
    .done        (finish)
  );

  // a union runs from start to its last beat
  always_ff @(posedge clk) begin
    if (!rst_n || finish)
      running <= 1'b0;
    else if (start)
      running <= 1'b1;
  end

  // Stay busy until every credit is back, because a gated clock would
  // otherwise freeze a credit pulse high.
  assign busy = running || !(&credit_idle);

endmodule

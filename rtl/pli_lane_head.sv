// Lane head compare and union stream

module pli_lane_head
  import pli_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic cand_valid,
  input  logic [1:0] cand_slot,
  input  logic cand_match,
  input  logic [31:0] cand_id,
  output logic head_valid,
  output logic [1:0] head_slot,
  output logic head_ready,
  output logic head_end,
  output logic [31:0] head_id,

  input  logic strm_credit,
  output logic strm_valid,
  output logic strm_end,
  output logic [31:0] strm_id,

  input  logic [3:0] slot_start,
  input  logic [3:0] slot_stop,
  input  logic [3:0] slot_active,
  input  logic [3:0] slot_union,
  input  logic [3:0] slot_end,

  input  logic group_valid,
  input  logic [1:0] group_slot,
  input  logic [3:0] group_mask,
  input  logic [3:0][31:0] group_id,
  output logic [3:0] group_full,

  output logic [3:0][31:0] target_id,
  output logic [3:0] target_match
);

  // candidate port register
  logic lane_cand_valid;
  logic [1:0] lane_cand_slot;
  logic lane_cand_match;
  logic [31:0] lane_cand_id;
  logic strm_credit_q;

  always_ff @(posedge clk) begin
    lane_cand_valid <= cand_valid;
    lane_cand_slot <= cand_slot;
    lane_cand_match <= cand_match;
    lane_cand_id <= cand_id;
    strm_credit_q <= strm_credit;
  end

  // decoded groups and windows
  logic [3:0][3:0][31:0] next_id;
  logic [3:0][3:0] next_mask;
  logic [3:0][3:0][31:0] window_id;
  logic [3:0][3:0] window_mask;

  // compare and select registers
  logic compare_valid;
  logic [1:0] compare_slot;
  logic [3:0] compare_hit;
  logic [3:0] compare_next_hit;
  logic compare_open;
  logic compare_done;
  logic select_valid;
  logic [1:0] select_slot;
  logic select_ready;
  logic select_end;
  logic [31:0] select_id;

  // Compare the candidate with the group register too, so that a token that finds the window used up takes the
  // group's first ID and no round is lost to a refill.
  logic [3:0][31:0] cand_window;
  logic [3:0][31:0] cand_next;
  logic [3:0] cand_reach;
  logic [3:0] cand_next_reach;
  logic cand_open;

  assign cand_window = window_id[lane_cand_slot];
  assign cand_next = next_id[lane_cand_slot];
  assign cand_open = slot_active[lane_cand_slot] & ~slot_union[lane_cand_slot];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cand_reach[k] = {cand_window[k], 1'b1} > {lane_cand_id, lane_cand_match};
      cand_next_reach[k] = {cand_next[k], 1'b1} > {lane_cand_id, lane_cand_match};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= lane_cand_valid;
    end
  end

  // an exhausted candidate ends the list at once
  always_ff @(posedge clk) begin
    compare_slot <= lane_cand_slot;
    compare_hit <= cand_reach & window_mask[lane_cand_slot];
    compare_next_hit <= cand_next_reach & next_mask[lane_cand_slot];
    compare_open <= cand_open;
    compare_done <= (slot_end[lane_cand_slot] & ~held[lane_cand_slot])
                  | (lane_cand_match & (&lane_cand_id));
  end

  // select the first ID at or above the threshold
  logic [3:0][31:0] select_window;
  logic [3:0][31:0] select_group;
  logic [31:0] select_next;
  logic compare_any;
  logic [3:0] take_next;

  assign select_window = window_id[compare_slot];
  assign select_group = next_id[compare_slot];
  assign compare_any = (|compare_hit) | (|compare_next_hit);

  always_comb begin
    if (compare_hit[0]) begin
      select_next = select_window[0];
    end else if (compare_hit[1]) begin
      select_next = select_window[1];
    end else if (compare_hit[2]) begin
      select_next = select_window[2];
    end else if (compare_hit[3]) begin
      select_next = select_window[3];
    end else if (compare_next_hit[0]) begin
      select_next = select_group[0];
    end else if (compare_next_hit[1]) begin
      select_next = select_group[1];
    end else if (compare_next_hit[2]) begin
      select_next = select_group[2];
    end else begin
      select_next = select_group[3];
    end
  end

  // move the group into a window that the token has used up
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      take_next[s] = compare_valid & compare_open & (compare_slot == 2'(s)) & ~(|compare_hit)
                   & (|compare_next_hit);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_ready <= 1'b0;
      select_end <= 1'b0;
    end else begin
      select_valid <= compare_valid;
      select_ready <= compare_valid & compare_open & compare_any;
      select_end <= compare_valid & compare_open & ~compare_any & compare_done;
    end
  end

  always_ff @(posedge clk) begin
    select_slot <= compare_slot;
    select_id <= select_next;
  end

  // head port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_ready <= 1'b0;
      head_end <= 1'b0;
    end else begin
      head_valid <= select_valid;
      head_ready <= select_ready;
      head_end <= select_end;
    end
  end

  always_ff @(posedge clk) begin
    head_slot <= select_slot;
    head_id <= select_id;
  end

  // union stream source
  logic [3:0] stream_slots;
  logic [1:0] stream_slot;
  logic stream_on;
  logic [2:0] credits;
  logic [3:0] end_sent;
  logic [3:0] stream_mask;
  logic [3:0] stream_first;
  logic [31:0] stream_next;
  logic stream_pop;
  logic stream_close;

  assign stream_slots = slot_active & slot_union;
  assign stream_on = |stream_slots;

  always_comb begin
    stream_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (stream_slots[s]) begin
        stream_slot = 2'(s);
      end
    end
  end

  assign stream_mask = window_mask[stream_slot];
  assign stream_first = stream_mask & ~(stream_mask - 4'd1);

  always_comb begin
    stream_next = window_id[stream_slot][0];
    for (int k = 3; k >= 0; k--) begin
      if (stream_mask[k]) begin
        stream_next = window_id[stream_slot][k];
      end
    end
  end

  // Spend a returning credit in the cycle that it arrives, because the counter would add a cycle to a credit
  // loop that STRM_CREDITS only just covers.
  logic credit_open;

  assign credit_open = (credits != 3'd0) | strm_credit_q;
  assign stream_pop = stream_on & ~end_sent[stream_slot] & credit_open & (|stream_mask);
  assign stream_close = stream_on & ~end_sent[stream_slot] & credit_open & ~(|stream_mask)
                      & ~held[stream_slot] & slot_end[stream_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strm_valid <= 1'b0;
      strm_end <= 1'b0;
      credits <= 3'(STRM_CREDITS);
      end_sent <= 4'd0;
    end else begin
      strm_valid <= stream_pop | stream_close;
      strm_end <= stream_close;
      credits <= credits + {2'd0, strm_credit_q} - {2'd0, stream_pop | stream_close};
      for (int s = 0; s < 4; s++) begin
        if (slot_start[s]) begin
          end_sent[s] <= 1'b0;
        end else if (stream_close && stream_slot == 2'(s)) begin
          end_sent[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    strm_id <= stream_pop ? stream_next : 32'd0;
  end

  // Queue two more decoded groups behind the stream slot's group register, because the decoder pauses for about
  // ten cycles between two blocks and a window and a group register alone last eight.
  localparam int QUEUE_GROUPS = 2;

  logic [QUEUE_GROUPS-1:0][3:0][31:0] queue_id;
  logic [QUEUE_GROUPS-1:0][3:0] queue_mask;
  logic [1:0] queue_count;
  logic [1:0] queue_slot;
  logic queue_on;
  logic queue_pop;
  logic queue_push;
  logic [3:0] queue_held;
  logic [3:0] group_into_next;

  // move a decoded group into an empty window
  logic [3:0] next_full;
  logic [3:0] next_stale;
  logic [3:0] next_open;
  logic [3:0] held;
  logic [3:0] window_busy;
  logic [3:0] window_free;
  logic [3:0] load;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [31:0] next_top;
      next_top = next_id[s][0];
      for (int k = 1; k < 4; k++) begin
        if (next_mask[s][k]) begin
          next_top = next_id[s][k];
        end
      end
      next_full[s] = |next_mask[s];
      next_stale[s] = next_full[s] & ~slot_union[s]
                    & ~({next_top, 1'b1} > {target_id[s], target_match[s]});
      // Keep the window still while a token of the slot is in lane_cand or compare, because select writes
      // back the mask that compare read.
      window_busy[s] = ~slot_union[s]
                     & ((lane_cand_valid & (lane_cand_slot == 2'(s)))
                      | (compare_valid & (compare_slot == 2'(s))));
      window_free[s] = (window_mask[s] == 4'd0)
                     | (stream_pop & (stream_slot == 2'(s)) & (stream_mask == stream_first));
      load[s] = next_full[s] & ~next_stale[s] & ~window_busy[s] & window_free[s];
      next_open[s] = ~next_full[s] | load[s] | next_stale[s] | take_next[s];
    end
  end

  // queue groups while the group register is taken
  assign queue_on = stream_on & (queue_slot == stream_slot);
  assign queue_pop = (queue_count != 2'd0) & next_open[queue_slot];
  assign queue_push = group_valid & queue_on & (group_slot == queue_slot)
                    & ((queue_count != 2'd0) | ~next_open[group_slot]);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      queue_held[s] = (queue_count != 2'd0) & (queue_slot == 2'(s));
      held[s] = next_full[s] | queue_held[s];
      group_into_next[s] = group_valid & (group_slot == 2'(s)) & ~queue_push;
      group_full[s] = next_full[s]
                    & ~(queue_on & (stream_slot == 2'(s)) & (queue_count != 2'(QUEUE_GROUPS)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_slot <= 2'd0;
    end else if (slot_start[queue_slot] || slot_stop[queue_slot] || !queue_on) begin
      queue_count <= 2'd0;
      queue_slot <= stream_slot;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_id[0] <= queue_id[1];
      queue_mask[0] <= queue_mask[1];
    end
    if (queue_push) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
        queue_id[0] <= group_id;
        queue_mask[0] <= group_mask;
      end else begin
        queue_id[1] <= group_id;
        queue_mask[1] <= group_mask;
      end
    end
  end

  // window and group masks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        window_mask[s] <= 4'd0;
        next_mask[s] <= 4'd0;
        target_id[s] <= 32'd0;
        target_match[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (slot_start[s] || slot_stop[s]) begin
          window_mask[s] <= 4'd0;
        end else if (take_next[s]) begin
          window_mask[s] <= compare_next_hit;
        end else if (compare_valid && compare_open && compare_slot == 2'(s)) begin
          window_mask[s] <= compare_hit;
        end else if (load[s]) begin
          window_mask[s] <= next_mask[s];
        end else if (stream_pop && stream_slot == 2'(s)) begin
          window_mask[s] <= stream_mask & ~stream_first;
        end

        if (slot_start[s] || slot_stop[s]) begin
          next_mask[s] <= 4'd0;
        end else if (queue_pop && queue_slot == 2'(s)) begin
          next_mask[s] <= queue_mask[0];
        end else if (group_into_next[s]) begin
          next_mask[s] <= group_mask;
        end else if (next_open[s]) begin
          next_mask[s] <= 4'd0;
        end

        if (slot_start[s]) begin
          target_id[s] <= 32'd0;
          target_match[s] <= 1'b0;
        end else if (lane_cand_valid && cand_open && lane_cand_slot == 2'(s)) begin
          target_id[s] <= lane_cand_id;
          target_match[s] <= lane_cand_match;
        end
      end
    end
  end

  // window and group IDs
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (load[s] || take_next[s]) begin
        window_id[s] <= next_id[s];
      end
      if (queue_pop && queue_slot == 2'(s)) begin
        next_id[s] <= queue_id[0];
      end else if (group_into_next[s]) begin
        next_id[s] <= group_id;
      end
    end
  end

endmodule

// Query sequencer

module pli_seq #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // command at the head of the port buffer
  input  logic        qcmd_valid,
  output logic        qcmd_take,
  input  logic [1:0]  qcmd_slot,
  input  logic        qcmd_union,
  input  logic [7:0]  qcmd_mask,

  // command bus to the lanes
  output logic        cmd_valid,
  output logic        cmd_start,
  output logic [1:0]  cmd_slot,
  output logic        cmd_union,
  output logic [7:0]  cmd_mask,
  input  logic [31:0] lane_quiet,

  // union in the merge network
  output logic        union_start,
  output logic [7:0]  union_lanes,
  output logic [1:0]  union_slot,
  output logic        union_running,
  input  logic        union_end,

  // round tokens
  output logic        cand_out_valid,
  output logic [1:0]  cand_out_slot,
  output logic        cand_out_match,
  output logic [31:0] cand_out_id,
  output logic [7:0]  cand_out_mask,
  input  logic        cand_valid,
  input  logic [1:0]  cand_slot,
  input  logic [31:0] cand_id,
  input  logic        cand_match,
  input  logic        cand_end,
  input  logic        cand_any,

  // matches and last beats toward the result port
  output logic        push_valid,
  output logic [1:0]  push_slot,
  output logic        push_last,
  output logic [31:0] push_id,
  input  logic        push_room,
  output logic        empty_valid,
  output logic [1:0]  empty_slot,

  // last beat of a slot taken by the host
  input  logic        done_valid,
  input  logic [1:0]  done_slot,

  output logic [3:0]  slot_busy
);

  import pli_pkg::*;

  localparam logic [7:0] PRESENT = 8'((1 << LANES) - 1);
  localparam int AGE_BITS = $clog2(STOP_GUARD + 1);
  localparam logic [AGE_BITS-1:0] AGE_DONE = AGE_BITS'(STOP_GUARD);

  // slot table
  logic [3:0]          busy;
  logic [3:0]          is_union;
  logic [3:0]          running;
  logic [3:0]          stop_request;
  logic [3:0]          stop_sent;
  logic [3:0]          last_taken;
  logic [AGE_BITS-1:0] stop_age [4];
  logic [7:0]          slot_mask [4];
  logic [31:0]         hold_id [4];
  logic [3:0]          hold_match;
  logic [3:0]          quiet;
  logic [3:0]          release_slot;

  // Gather quiet over the built lanes and register it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        logic all_quiet;
        all_quiet = 1'b1;
        for (int k = 0; k < LANES; k++) begin
          all_quiet = all_quiet & lane_quiet[4*k+s];
        end
        quiet[s] <= all_quiet;
      end
    end
  end

  // admission
  logic [7:0] admit_mask;
  logic       admit_empty;
  logic       union_busy;
  logic       stop_wanted;
  logic [1:0] stop_slot;

  assign admit_mask = qcmd_mask & PRESENT;
  assign admit_empty = admit_mask == 8'h00;
  assign union_busy = |(busy & is_union);
  assign stop_wanted = |stop_request;

  // Stops go ahead of starts on the command bus
  assign qcmd_take = qcmd_valid & !busy[qcmd_slot] & !(qcmd_union & union_busy) & !stop_wanted;

  always_comb begin
    stop_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (stop_request[s]) begin
        stop_slot = 2'(s);
      end
    end
  end

  assign empty_valid = qcmd_take & admit_empty;
  assign empty_slot = qcmd_slot;

  // release
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      release_slot[s] = busy[s] & stop_sent[s] & (stop_age[s] >= AGE_DONE) & last_taken[s] & quiet[s];
    end
  end

  // token turn
  logic [2:0]  phase;
  logic [1:0]  turn_slot;
  logic        turn;
  logic        returned;
  logic        send;
  logic [31:0] send_id;
  logic        send_match;
  logic        finish;

  assign turn_slot = phase[2:1];
  assign turn = !phase[0] & running[turn_slot];
  assign returned = cand_valid & (cand_slot == turn_slot);

  // Decide the next token of the slot whose turn it is. A full match queue sends the candidate
  // without the match flag, so the lanes answer the same heads and the round repeats.
  always_comb begin
    send = 1'b0;
    send_id = hold_id[turn_slot];
    send_match = hold_match[turn_slot];
    finish = 1'b0;
    push_valid = 1'b0;
    push_last = 1'b0;
    push_slot = turn_slot;
    push_id = cand_id;
    if (turn) begin
      if (returned & cand_end) begin
        if (push_room) begin
          push_valid = 1'b1;
          push_last = 1'b1;
          finish = 1'b1;
        end else begin
          send = 1'b1;
        end
      end else if (returned & cand_match) begin
        send = 1'b1;
        send_id = cand_id;
        send_match = push_room;
        push_valid = push_room;
      end else if (returned & cand_any) begin
        send = 1'b1;
        send_id = cand_id;
        send_match = 1'b0;
      end else begin
        send = 1'b1;
      end
    end
  end

  // cand_out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      cand_out_valid <= 1'b0;
    end else begin
      phase <= phase + 3'd1;
      cand_out_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    cand_out_slot <= turn_slot;
    cand_out_id <= send_id;
    cand_out_match <= send_match;
    cand_out_mask <= slot_mask[turn_slot];
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      is_union <= '0;
      running <= '0;
      stop_request <= '0;
      stop_sent <= '0;
      last_taken <= '0;
      for (int s = 0; s < 4; s++) begin
        stop_age[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (stop_sent[s] && stop_age[s] != '1) begin
          stop_age[s] <= stop_age[s] + 1'b1;
        end
        if (done_valid && done_slot == 2'(s) && busy[s]) begin
          last_taken[s] <= 1'b1;
        end
        if (release_slot[s]) begin
          busy[s] <= 1'b0;
          is_union[s] <= 1'b0;
          stop_sent[s] <= 1'b0;
          last_taken[s] <= 1'b0;
        end
      end

      if (stop_wanted) begin
        stop_request[stop_slot] <= 1'b0;
        stop_sent[stop_slot] <= 1'b1;
        stop_age[stop_slot] <= '0;
      end

      if (finish) begin
        running[turn_slot] <= 1'b0;
        stop_request[turn_slot] <= 1'b1;
      end

      if (union_end) begin
        stop_request[union_slot] <= 1'b1;
      end

      if (qcmd_take) begin
        busy[qcmd_slot] <= 1'b1;
        is_union[qcmd_slot] <= qcmd_union;
        running[qcmd_slot] <= !qcmd_union & !admit_empty;
        stop_request[qcmd_slot] <= admit_empty;
      end
    end
  end

  // A new intersection starts from candidate 0 without a match
  always_ff @(posedge clk) begin
    if (qcmd_take) begin
      slot_mask[qcmd_slot] <= admit_mask;
      hold_id[qcmd_slot] <= '0;
      hold_match[qcmd_slot] <= 1'b0;
    end
    if (send) begin
      hold_id[turn_slot] <= send_id;
      hold_match[turn_slot] <= send_match;
    end
  end

  // command bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      union_start <= 1'b0;
    end else begin
      cmd_valid <= stop_wanted | qcmd_take;
      union_start <= qcmd_take & qcmd_union & !admit_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (stop_wanted) begin
      cmd_start <= 1'b0;
      cmd_slot <= stop_slot;
      cmd_union <= is_union[stop_slot];
      cmd_mask <= slot_mask[stop_slot];
    end else begin
      cmd_start <= 1'b1;
      cmd_slot <= qcmd_slot;
      cmd_union <= qcmd_union;
      cmd_mask <= admit_mask;
    end
    if (qcmd_take & qcmd_union) begin
      union_slot <= qcmd_slot;
      union_lanes <= admit_mask;
    end
  end

  assign union_running = union_busy;
  assign slot_busy = busy;

  // check the candidate loop
  // A token comes back as its slot's candidate seven cycles after cand_out and meets the slot's next turn, which
  // holds only while the loop has exactly eight registers. A turn that finds no candidate resends the held token,
  // so a loop of another length would otherwise go unnoticed. A reset lasts at least 24 cycles, so rst_n high at
  // both ends of the seven cycles means that none came between.
  loop_eight: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 7) && $past(cand_out_valid, 7)
    |-> cand_valid && cand_slot == $past(cand_out_slot, 7) && !phase[0] && turn_slot == cand_slot);

endmodule

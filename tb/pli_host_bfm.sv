// Ranking-cluster host model

module pli_host_bfm (
  input  logic clk,
  input  logic rst_n,
  output logic qcmd_valid,
  input  logic qcmd_ready,
  output logic [63:0] qcmd_data,
  input  logic res_valid,
  output logic res_ready,
  input  logic [255:0] res_id,
  input  logic [7:0] res_mask,
  input  logic [1:0] res_slot,
  input  logic res_last
);
  import pli_model_pkg::*;
  import pli_bench_pkg::*;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_HELD = 3;

  localparam int BUFFER_DEPTH = 2;

  // set pacing
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int burst_max = 8;
  int free_limit = 40;

  pli_images images;
  pli_rng rng;

  // A query is running from the cycle its command is accepted into the port buffer until the host accepts its
  // res_last beat. The host presents a command only for a slot with no running query.
  pli_query waiting[$];
  pli_query presented;
  pli_query running[SLOTS];
  pli_query accepted_order[$];
  int burst_left = 0;
  bit burst_ready = 1'b1;
  int free_wait = 0;

  // count results
  longint union_ids = 0;
  longint match_beats = 0;
  longint beats = 0;
  longint empty_union_beats = 0;
  int completed = 0;
  int most_running = 0;
  int most_buffered = 0;
  int waited_for_slot = 0;
  int dropped_by_reset = 0;
  longint accepted_at[SLOTS];
  longint done_at[SLOTS];
  longint previous_end[SLOTS];
  longint first_beat_at = -1;
  longint last_beat_at = -1;

  initial begin
    qcmd_valid = 1'b0;
    qcmd_data = '0;
    res_ready = 1'b0;
    presented = null;
    for (int s = 0; s < SLOTS; s++) begin
      running[s] = null;
      accepted_at[s] = 0;
      done_at[s] = -1;
      previous_end[s] = -1;
    end
  end

  function automatic void send(pli_query query);
    waiting.push_back(query);
  endfunction

  function automatic bit idle();
    if (waiting.size() != 0)
      return 1'b0;
    for (int s = 0; s < SLOTS; s++)
      if (running[s] != null)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit taken(pli_query query);
    return query.accepted_at >= 0;
  endfunction

  function automatic string pending();
    string text = "";
    for (int s = 0; s < SLOTS; s++)
      if (running[s] != null)
        text = {text, $sformatf(" running %s accepted at %0d, after %0d of its results;", running[s].describe(),
                                running[s].accepted_at, running[s].next)};
    foreach (waiting[i])
      text = {text, $sformatf(" waiting %s%s;", waiting[i].describe(), waiting[i] == presented ? " (presented)" : "")};
    return text;
  endfunction

  // judge whether an accepted query can have left the port buffer
  function automatic bit slot_free(pli_query query);
    return images.oldest_request[query.slot] > query.accepted_at;
  endfunction

  function automatic pli_query union_ahead(pli_query query);
    foreach (accepted_order[i]) begin
      if (accepted_order[i] == query)
        break;
      if (accepted_order[i].union_op)
        return accepted_order[i];
    end
    return null;
  endfunction

  function automatic bit can_start(pli_query query);
    return slot_free(query) && !(query.union_op && union_ahead(query) != null);
  endfunction

  // Count the accepted commands that cannot have started: the first one whose slot or union is still busy,
  // and every later one without a result beat, because the buffer starts commands in order.
  function automatic int certainly_buffered();
    int count = 0;
    bit blocked = 1'b0;
    foreach (accepted_order[i])
      if (accepted_order[i].first_at < 0) begin
        if (!can_start(accepted_order[i]))
          blocked = 1'b1;
        if (blocked)
          count++;
      end
    return count;
  endfunction

  // check the first beat of a query against the queries ahead of it
  function automatic void check_first_beat(pli_query query);
    pli_query ahead;

    if (cycle <= query.accepted_at)
      bench_fail($sformatf("slot %0d: first result beat of %s in cycle %0d, its command was accepted in cycle %0d",
                           query.slot, query.describe(), cycle, query.accepted_at));
    if (cycle <= previous_end[query.slot])
      bench_fail($sformatf("slot %0d: first result beat of %s before the previous query's res_last in cycle %0d",
                           query.slot, query.describe(), previous_end[query.slot]));
    if (!slot_free(query))
      bench_fail($sformatf("slot %0d: first result beat of %s while an answer requested in cycle %0d for the slot's previous query was still outstanding",
                           query.slot, query.describe(), images.oldest_request[query.slot]));
    if (query.union_op) begin
      ahead = union_ahead(query);
      if (ahead != null)
        bench_fail($sformatf("slot %0d: first result beat of union %s while union %s, accepted in cycle %0d, had not ended",
                             query.slot, query.describe(), ahead.describe(), ahead.accepted_at));
    end
    foreach (accepted_order[i]) begin
      if (accepted_order[i] == query)
        break;
      if (accepted_order[i].first_at < 0 && !can_start(accepted_order[i]))
        bench_fail($sformatf("slot %0d: first result beat of %s while %s, accepted before it in cycle %0d, still waits for its %s",
                             query.slot, query.describe(), accepted_order[i].describe(), accepted_order[i].accepted_at,
                             slot_free(accepted_order[i]) ? "turn after a union" : "slot"));
    end
  endfunction

  function automatic void retire(pli_query query);
    foreach (accepted_order[i])
      if (accepted_order[i] == query) begin
        accepted_order.delete(i);
        return;
      end
  endfunction

  function automatic void take_result();
    pli_query query = running[res_slot];
    string reason;

    if (query == null) begin
      bench_fail($sformatf("result beat for slot %0d, which has no query (mask %h, last %b, ID0 %h)",
                           res_slot, res_mask, res_last, res_id[31:0]));
      return;
    end
    if (query.first_at < 0) begin
      check_first_beat(query);
      query.first_at = cycle;
    end
    beats++;
    if (first_beat_at < 0)
      first_beat_at = cycle;
    last_beat_at = cycle;
    if (query.union_op)
      for (int k = 0; k < 8; k++)
        union_ids += res_mask[k];
    else if (!res_last && res_mask != 0)
      match_beats++;

    reason = query.check_beat(res_id, res_mask, res_last);
    if (reason != "")
      bench_fail($sformatf("slot %0d, %s: %s", res_slot, query.describe(), reason));

    if (res_last) begin
      if (cycle - accepted_at[res_slot] > 5000)
        progress($sformatf("%s took %0d cycles", query.describe(), cycle - accepted_at[res_slot]));
      empty_union_beats += longint'(query.empty_beats);
      running[res_slot] = null;
      retire(query);
      query.done_at = cycle;
      done_at[res_slot] = cycle;
      images.ended_at[res_slot] = cycle;
      completed++;
    end
  endfunction

  function automatic void take_command();
    pli_query query = presented;
    int busy;
    int buffered;

    if (query == null) begin
      bench_fail("testbench: command accepted with none presented");
      return;
    end
    buffered = certainly_buffered();
    if (buffered >= BUFFER_DEPTH)
      bench_fail($sformatf("command of %s accepted while %0d commands could not have left the port buffer",
                           query.describe(), buffered));
    if (buffered > most_buffered)
      most_buffered = buffered;
    foreach (waiting[i])
      if (waiting[i] == query) begin
        waiting.delete(i);
        break;
      end
    presented = null;
    if (int'(qcmd_data[1:0]) != query.slot)
      bench_fail("testbench: presented command does not match the query");
    if (running[query.slot] != null)
      bench_fail($sformatf("testbench: %s presented before res_last of %s", query.describe(),
                           running[query.slot].describe()));
    if (!can_start(query))
      waited_for_slot++;
    running[query.slot] = query;
    previous_end[query.slot] = done_at[query.slot];
    query.accepted_at = cycle;
    accepted_order.push_back(query);
    accepted_at[query.slot] = cycle;
    busy = 0;
    for (int s = 0; s < SLOTS; s++)
      busy += running[s] != null;
    if (busy > most_running)
      most_running = busy;
  endfunction

  // flag a full port whose waiting commands could all have started
  function automatic void check_stall(bit accepted);
    bit startable = 1'b1;

    if (presented == null || accepted || qcmd_ready !== 1'b0) begin
      free_wait = 0;
      return;
    end
    foreach (accepted_order[i])
      if (accepted_order[i].first_at < 0 && !can_start(accepted_order[i]))
        startable = 1'b0;
    free_wait = startable ? free_wait + 1 : 0;
    if (free_wait == free_limit + 1)
      bench_fail($sformatf("qcmd_ready low for %0d cycles with %s presented, while every accepted query's slot was quiet:%s",
                           free_limit, presented.describe(), pending()));
  endfunction

  // present the first waiting command whose slot has no running query
  function automatic void choose_command();
    bit [SLOTS-1:0] passed = 0;

    if (presented != null)
      return;
    foreach (waiting[i]) begin
      if (running[waiting[i].slot] == null && !passed[waiting[i].slot]) begin
        presented = waiting[i];
        if (images != null)
          images.presented.push_back(presented);
        return;
      end
      passed[waiting[i].slot] = 1'b1;
    end
  endfunction

  function automatic void drop_presented();
    presented = null;
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_RANDOM: return rng.chance(ready_percent);
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_ready = !burst_ready;
          burst_left = rng.range(1, burst_max);
        end
        burst_left--;
        return burst_ready;
      end
      READY_HELD: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin
    bit accepted;

    accepted = 1'b0;
    if (!rst_n || !engine_defined) begin
      for (int s = 0; s < SLOTS; s++)
        if (running[s] != null) begin
          dropped_by_reset++;
          running[s] = null;
        end
      accepted_order.delete();
      free_wait = 0;
    end else begin
      // Take the command first, so that a beat in the cycle of its acceptance is charged to the new query.
      if (qcmd_valid && qcmd_ready === 1'b1) begin
        take_command();
        accepted = 1'b1;
      end
      if (res_valid === 1'b1 && res_ready)
        take_result();
      check_stall(accepted);
    end

    choose_command();
    if (presented != null) begin
      qcmd_valid <= 1'b1;
      qcmd_data <= command_word(presented.slot, presented.union_op, presented.mask);
    end else begin
      qcmd_valid <= 1'b0;
      qcmd_data <= 64'b0;
    end
    res_ready <= next_ready();
  end

endmodule

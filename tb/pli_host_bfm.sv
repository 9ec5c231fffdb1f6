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

  // set pacing
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int burst_max = 8;
  int free_limit = 40;

  pli_images images;
  pli_rng rng;

  pli_query waiting[$];
  pli_query running[SLOTS];
  bit union_running = 1'b0;
  int union_slot = 0;
  bit head_presented = 1'b0;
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
  int dropped_by_reset = 0;
  longint accepted_at[SLOTS];
  longint done_at[SLOTS];
  longint first_beat_at = -1;
  longint last_beat_at = -1;

  initial begin
    qcmd_valid = 1'b0;
    qcmd_data = '0;
    res_ready = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      running[s] = null;
      accepted_at[s] = 0;
      done_at[s] = 0;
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

  function automatic string pending();
    string text = "";
    for (int s = 0; s < SLOTS; s++)
      if (running[s] != null)
        text = {text, $sformatf(" running %s after %0d of its results;", running[s].describe(), running[s].next)};
    foreach (waiting[i])
      text = {text, $sformatf(" waiting %s;", waiting[i].describe())};
    return text;
  endfunction

  function automatic void take_result();
    pli_query query = running[res_slot];
    string reason;

    if (query == null) begin
      bench_fail($sformatf("result beat for slot %0d, which has no query (mask %h, last %b, ID0 %h)",
                           res_slot, res_mask, res_last, res_id[31:0]));
      return;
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
      done_at[res_slot] = cycle;
      if (query.union_op)
        union_running = 1'b0;
      completed++;
    end
  endfunction

  function automatic void take_command();
    pli_query query;
    int busy;

    if (waiting.size() == 0) begin
      bench_fail("testbench: command accepted with none waiting");
      return;
    end
    query = waiting.pop_front();
    head_presented = 1'b0;
    if (int'(qcmd_data[1:0]) != query.slot)
      bench_fail("testbench: presented command does not match the head");
    if (running[query.slot] != null)
      bench_fail($sformatf("command of %s accepted before res_last of %s", query.describe(),
                           running[query.slot].describe()));
    if (query.union_op && union_running)
      bench_fail($sformatf("union %s accepted while union of slot %0d runs", query.describe(), union_slot));
    running[query.slot] = query;
    accepted_at[query.slot] = cycle;
    busy = 0;
    for (int s = 0; s < SLOTS; s++)
      busy += running[s] != null;
    if (busy > most_running)
      most_running = busy;
    if (query.union_op) begin
      union_running = 1'b1;
      union_slot = query.slot;
    end
  endfunction

  // count cycles in which the head command waits on a quiet slot
  function automatic void check_free_time(bit accepted);
    pli_query head;
    bit quiet;

    if (waiting.size() == 0 || accepted) begin
      free_wait = 0;
      return;
    end
    head = waiting[0];
    quiet = running[head.slot] == null && images.outstanding[head.slot] == 0;
    if (head.union_op)
      quiet = quiet && !union_running && images.outstanding[union_slot] == 0;
    free_wait = quiet ? free_wait + 1 : 0;
    if (free_wait == free_limit + 1)
      bench_fail($sformatf("%s not accepted %0d cycles after its slot went quiet", head.describe(), free_limit));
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
      union_running = 1'b0;
      free_wait = 0;
    end else begin
      // Take the command before the result, because a command taken in the cycle of its slot's res_last
      // was taken too early.
      if (qcmd_valid && qcmd_ready === 1'b1) begin
        take_command();
        accepted = 1'b1;
      end
      if (res_valid === 1'b1 && res_ready)
        take_result();
      check_free_time(accepted);
    end

    if (waiting.size() != 0 && !head_presented && images != null) begin
      images.presented.push_back(waiting[0]);
      head_presented = 1'b1;
    end
    if (waiting.size() != 0) begin
      qcmd_valid <= 1'b1;
      qcmd_data <= command_word(waiting[0].slot, waiting[0].union_op, waiting[0].mask);
    end else begin
      qcmd_valid <= 1'b0;
      qcmd_data <= 64'b0;
    end
    res_ready <= next_ready();
  end

endmodule

// Memory-fetch fabric model

module pli_fabric_bfm (
  input  logic clk,
  input  logic rst_n,
  input  logic breq_valid,
  output logic breq_ready,
  input  logic [47:0] breq_data,
  output logic fill_valid,
  input  logic fill_ready,
  output logic [255:0] fill_data,
  output logic [2:0] fill_lane,
  output logic [1:0] fill_slot,
  output logic fill_kind,
  output logic fill_last,
  input  logic qcmd_valid,
  input  logic qcmd_ready,
  input  logic [63:0] qcmd_data
);
  import pli_model_pkg::*;
  import pli_bench_pkg::*;

  localparam longint LATE_WINDOW = 64;

  // A lane holds four beats and drains each in four cycles at most, so every beat has left the lane well within
  // this many cycles of being taken.
  localparam longint FULL_WINDOW = 64;

  // set pacing
  int latency_min = 1;
  int latency_max = 1;
  int gap_percent = 0;
  int request_ready_percent = 100;
  int slow_slot = -1;
  int slow_lane = -1;
  int slow_after = 0;
  int slow_latency = 0;
  int slow_seen = 0;
  bit [SLOTS-1:0] hold_slots = 0;

  pli_images images;
  pli_rng rng;
  pli_rng stray_rng;

  pli_answer answers[$];
  pli_answer strays[$];
  pli_answer on_port;
  bit [7:0] active_mask[SLOTS];

  // count traffic
  int requests_skip = 0;
  int requests_block = 0;
  int requests_outside = 0;
  int beats_sent = 0;
  int stray_beats_taken = 0;
  int answers_dropped = 0;
  int answer_number = 0;
  int most_outstanding = 0;
  int late_requests = 0;

  // beats taken for each lane since the last reset
  longint taken_at[8][$];
  int last_lane = -1;
  int live_edges = 0;

  initial begin
    breq_ready = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;
    fill_lane = '0;
    fill_slot = '0;
    fill_kind = 1'b0;
    fill_last = 1'b0;
    on_port = null;
    for (int s = 0; s < SLOTS; s++)
      active_mask[s] = 0;
  end

  function automatic int outstanding(int slot);
    int count = 0;
    foreach (answers[i])
      if (answers[i].slot == slot)
        count++;
    return count;
  endfunction

  // queue beats that answer no request, for the engine to drop
  function automatic void inject_stray(int lane, int slot, bit kind, int beats);
    pli_answer answer = new();
    answer.number = answer_number++;
    answer.lane = lane;
    answer.slot = slot;
    answer.kind = kind;
    answer.beats = beats;
    answer.stray = 1'b1;
    answer.ready_cycle = 0;
    for (int i = 0; i < beats; i++)
      answer.data.push_back(stray_rng.word256());
    strays.push_back(answer);
  endfunction

  // A lane may send a request that it had started after its query ended. Once the next command for the slot has
  // been accepted, the slot's lists are replaced, so a late request that fits only the previous query's lists is
  // answered with noise of the length it asked for, which the engine must discard.
  function automatic bit fits(pli_query query, int lane, bit kind, int offset, int beats);
    int block;
    if (query == null || !query.used[lane])
      return 1'b0;
    if (kind)
      return 1'b1;
    block = query.lists[lane].find_block(offset);
    return block >= 0 && beats == block_beats(query.lists[lane].block_width[block]);
  endfunction

  function automatic bit late_request(int slot, int lane, bit kind, int offset, int beats);
    pli_query current = images.current[slot];
    pli_query previous = images.previous[slot];
    if (fits(current, lane, kind, offset, beats) || !fits(previous, lane, kind, offset, beats))
      return 1'b0;
    if (current != null && current.first_at >= 0)
      return 1'b0;
    return images.ended_at[slot] >= 0 && cycle - images.ended_at[slot] <= LATE_WINDOW;
  endfunction

  function automatic void take_request(bit [47:0] data);
    pli_answer answer = new();
    pli_query query;
    pli_list list;
    int block;
    int latency;

    answer.number = answer_number++;
    answer.lane = int'(data[2:0]);
    answer.slot = int'(data[4:3]);
    answer.kind = data[5];
    answer.offset = int'(data[31:8]);
    answer.beats = int'(data[39:32]);
    answer.stray = 1'b0;
    answer.requested_at = cycle;

    if (data[7:6] != 0 || data[47:40] != 0)
      bench_fail($sformatf("block request %h has reserved bits set", data));
    if (answer.lane >= images.lanes)
      bench_fail($sformatf("block request %h from lane %0d, which is not built", data, answer.lane));
    query = images.current[answer.slot];
    if (late_request(answer.slot, answer.lane, answer.kind, answer.offset, answer.beats)) begin
      query = images.previous[answer.slot];
      answer.late = 1'b1;
      late_requests++;
      progress($sformatf("late request %h from lane %0d for slot %0d, %0d cycles after res_last of %s", data,
                         answer.lane, answer.slot, cycle - images.ended_at[answer.slot], query.describe()));
    end else if (!active_mask[answer.slot][answer.lane] || query == null) begin
      bench_fail($sformatf("block request %h from lane %0d for slot %0d, outside the mask %h of the slot's query",
                           data, answer.lane, answer.slot, active_mask[answer.slot]));
      return;
    end
    foreach (strays[i])
      if (strays[i].lane == answer.lane && strays[i].slot == answer.slot && strays[i].sent > 0)
        bench_fail($sformatf("testbench: request from lane %0d slot %0d meets a stray answer", answer.lane, answer.slot));
    list = query.lists[answer.lane];

    if (answer.late) begin
      for (int i = 0; i < answer.beats; i++)
        answer.data.push_back(rng.word256());
      answer.ready_cycle = cycle + longint'(rng.range(latency_min, latency_max));
      answers.push_back(answer);
      return;
    end

    if (answer.kind) begin
      requests_skip++;
      if (answer.offset % WINDOW_ENTRIES != 0 || answer.beats != 16)
        bench_fail($sformatf("skip request lane %0d slot %0d: entry %0d, %0d beats", answer.lane, answer.slot,
                             answer.offset, answer.beats));
      if (answer.offset >= list.skip.size())
        requests_outside++;
      for (int i = 0; i < answer.beats; i++)
        if (answer.offset + 4 * i < list.skip.size())
          answer.data.push_back(skip_beat(list, answer.offset, i));
        else
          answer.data.push_back(rng.word256());
    end else begin
      requests_block++;
      block = list.find_block(answer.offset);
      if (block < 0) begin
        bench_fail($sformatf("block request lane %0d slot %0d at word %0d matches no block of the list of %s (%0d blocks)",
                             answer.lane, answer.slot, answer.offset, query.describe(), list.blocks()));
        return;
      end
      if (answer.beats != block_beats(list.block_width[block]))
        bench_fail($sformatf("block request lane %0d slot %0d block %0d: %0d beats, width %0d needs %0d",
                             answer.lane, answer.slot, block, answer.beats, list.block_width[block],
                             block_beats(list.block_width[block])));
      for (int i = 0; i < answer.beats; i++)
        if (answer.offset + 2 * i + 1 < list.words.size())
          answer.data.push_back(block_beat(list, answer.offset, i));
        else
          answer.data.push_back(rng.word256());
    end

    latency = rng.range(latency_min, latency_max);
    if (answer.slot == slow_slot && (slow_lane < 0 || answer.lane == slow_lane)) begin
      if (slow_seen >= slow_after)
        latency = slow_latency;
      slow_seen++;
    end
    answer.ready_cycle = cycle + longint'(latency);
    answers.push_back(answer);
  endfunction

  // pick the next beat among the first answers of each lane and slot
  function automatic pli_answer pick_answer();
    pli_answer eligible[$];
    bit [31:0] seen = 0;
    int key;

    foreach (answers[i]) begin
      key = answers[i].slot * 8 + answers[i].lane;
      if (!seen[key]) begin
        seen[key] = 1'b1;
        if (answers[i].ready_cycle <= cycle && !hold_slots[answers[i].slot])
          eligible.push_back(answers[i]);
      end
    end
    // send stray beats first and without gaps, so that a test can place them in a given cycle
    foreach (strays[i]) begin
      key = strays[i].slot * 8 + strays[i].lane;
      if (!seen[key])
        return strays[i];
    end
    if (eligible.size() == 0)
      return null;
    if (on_port == null && rng.chance(gap_percent))
      return null;
    return eligible[rng.below(eligible.size())];
  endfunction

  function automatic void drop_answer(pli_answer answer);
    foreach (answers[i])
      if (answers[i] == answer) begin
        answers.delete(i);
        return;
      end
    foreach (strays[i])
      if (strays[i] == answer) begin
        strays.delete(i);
        return;
      end
  endfunction

  // Check that fill_ready falls only behind a full lane. The beat taken last waits in the port, and its lane
  // holds four more, so five beats of that lane were taken in the window.
  function automatic void check_fill_ready();
    int recent = 0;

    if (live_edges < 4 || fill_ready !== 1'b0 || last_lane < 0)
      return;
    for (int i = 0; i < taken_at[last_lane].size(); i++)
      if (cycle - taken_at[last_lane][i] <= FULL_WINDOW)
        recent++;
    if (recent < 5)
      bench_fail($sformatf("fill_ready low behind a beat for lane %0d, which took only %0d beats in %0d cycles",
                           last_lane, recent, FULL_WINDOW));
  endfunction

  function automatic void note_beat(int lane);
    taken_at[lane].push_back(cycle);
    while (cycle - taken_at[lane][0] > FULL_WINDOW)
      void'(taken_at[lane].pop_front());
    last_lane = lane;
  endfunction

  always @(posedge clk) begin
    pli_answer next;
    int slot;

    if (!rst_n || !engine_defined) begin
      for (int k = 0; k < 8; k++)
        taken_at[k].delete();
      last_lane = -1;
      live_edges = 0;
      // drop every request and answer before rst_n is released
      answers_dropped += answers.size();
      answers.delete();
      foreach (strays[i])
        strays[i].sent = 0;
      on_port = null;
      for (int s = 0; s < SLOTS; s++) begin
        active_mask[s] = 0;
        if (images != null) begin
          images.current[s] = null;
          images.previous[s] = null;
          images.ended_at[s] = -1;
        end
      end
      fill_valid <= 1'b0;
      fill_last <= 1'b0;
      breq_ready <= 1'b0;
    end else begin
      if (live_edges < 4)
        live_edges++;
      check_fill_ready();

      if (breq_valid === 1'b1 && breq_ready)
        take_request(breq_data);

      // A command may be accepted while answers for its slot's previous query are outstanding. They were formed
      // when requested, so the lists can be replaced at once.
      if (qcmd_valid && qcmd_ready === 1'b1) begin
        slot = int'(qcmd_data[1:0]);
        if (images.presented.size() == 0)
          bench_fail("testbench: command accepted with no query presented");
        else begin
          images.previous[slot] = images.current[slot];
          images.current[slot] = images.presented.pop_front();
          active_mask[slot] = images.current[slot].used;
        end
      end

      if (fill_valid && fill_ready === 1'b1) begin
        note_beat(int'(fill_lane));
        beats_sent++;
        if (on_port.stray)
          stray_beats_taken++;
        on_port.sent++;
        if (on_port.sent == on_port.beats)
          drop_answer(on_port);
        on_port = null;
      end

      if (on_port == null) begin
        next = pick_answer();
        if (next != null) begin
          on_port = next;
          fill_valid <= 1'b1;
          fill_data <= next.data[next.sent];
          fill_lane <= 3'(next.lane);
          fill_slot <= 2'(next.slot);
          fill_kind <= next.kind;
          fill_last <= next.sent == next.beats - 1;
        end else begin
          fill_valid <= 1'b0;
          fill_last <= 1'b0;
        end
      end

      breq_ready <= rng.chance(request_ready_percent);
    end

    if (answers.size() > most_outstanding)
      most_outstanding = answers.size();
  end

  // Publish the oldest outstanding request of each slot between edges, so that the host reads the same value in
  // every simulator. A late answer counts from cycle 0, because it belongs to the slot's previous query.
  always @(negedge clk)
    if (images != null)
      for (int s = 0; s < SLOTS; s++) begin
        images.oldest_request[s] = NO_REQUEST;
        foreach (answers[i])
          if (answers[i].slot == s && !answers[i].stray)
            if (answers[i].late)
              images.oldest_request[s] = 0;
            else if (answers[i].requested_at < images.oldest_request[s])
              images.oldest_request[s] = answers[i].requested_at;
      end

endmodule

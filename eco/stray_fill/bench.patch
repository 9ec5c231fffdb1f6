--- a/tb/rila_pli_tb.sv
+++ b/tb/rila_pli_tb.sv
@@ -2232,6 +2232,7 @@
     review_request_order();
     review_result_order();
     run_unmapped_cases();
+    run_stray_review();
   endtask
 
   // Treat clock edges closer than this, in ns, as one instant, since the simulators keep time at different precisions.
@@ -2477,6 +2478,207 @@
     expect_queries_done("after the quiet window");
   endtask
 
+  // Stray fill beats against the next query of their slot (interface, section "Fill beats"). A beat that the fill
+  // port takes for a lane and slot with no request outstanding must be dropped and counted in FILL_DROPS and change
+  // nothing else, whatever command follows it. Each trial clears FILL_DROPS, places one stray beat of one word set
+  // by the stray generator, lets the host and the model check every result, and expects FILL_DROPS to read 1.
+  localparam int STRAY_LATEST = 12;
+  localparam int STRAY_WAIT = 4000;
+
+  // transfers of the watched lane and slot, by the cycle count at the clock edge
+  bit stray_watch = 1'b0;
+  int stray_lane_watch = 0;
+  int stray_slot_watch = 0;
+  longint stray_taken_at = -1;
+  longint stray_command_at = -1;
+  longint stray_request_at = -1;
+  int stray_trials = 0;
+
+  always @(posedge clk)
+    if (stray_watch && rst_n === 1'b1) begin
+      if (stray_taken_at < 0 && fill_valid === 1'b1 && fill_ready === 1'b1 && int'(fill_lane) == stray_lane_watch
+          && int'(fill_slot) == stray_slot_watch)
+        stray_taken_at = cycle;
+      if (stray_command_at < 0 && qcmd_valid === 1'b1 && qcmd_ready === 1'b1
+          && int'(qcmd_data[1:0]) == stray_slot_watch)
+        stray_command_at = cycle;
+      if (stray_request_at < 0 && breq_valid === 1'b1 && breq_ready === 1'b1
+          && int'(breq_data[2:0]) == stray_lane_watch && int'(breq_data[4:3]) == stray_slot_watch)
+        stray_request_at = cycle;
+    end
+
+  task automatic stray_clear_drops();
+    write_register(REG_CONTROL, 16'h0002);
+    wait_cycles(40);
+    expect_register(REG_FILL_DROPS, 16'hFFFF, 16'h0, "FILL_DROPS cleared before a stray beat");
+  endtask
+
+  task automatic stray_watch_start(int lane, int slot);
+    stray_lane_watch = lane;
+    stray_slot_watch = slot;
+    stray_taken_at = -1;
+    stray_command_at = -1;
+    stray_request_at = -1;
+    stray_watch = 1'b1;
+  endtask
+
+  // End a trial: every query done, the beat taken before the first request of its lane and slot, or in the same
+  // cycle, and counted once. Returns the command's cycle less the beat's.
+  task automatic stray_trial_end(string what, output longint offset);
+    wait_idle(30000, what);
+    wait_fabric_quiet();
+    wait_cycles(20);
+    stray_watch = 1'b0;
+    stray_trials++;
+    offset = stray_command_at - stray_taken_at;
+    if (stray_taken_at < 0 || stray_command_at < 0 || stray_request_at < 0)
+      bench_fail($sformatf("testbench: %s: stray beat at %0d, command at %0d, first request at %0d", what,
+                           stray_taken_at, stray_command_at, stray_request_at));
+    else if (stray_request_at < stray_taken_at)
+      bench_fail($sformatf("testbench: %s: lane %0d's request for slot %0d was transferred at %0d, before the beat at %0d",
+                           what, stray_lane_watch, stray_slot_watch, stray_request_at, stray_taken_at));
+    progress($sformatf("%s: command %0d cycles after the beat, lane %0d's first request %0d cycles after it", what,
+                       offset, stray_lane_watch, stray_request_at - stray_taken_at));
+    expect_register(REG_FILL_DROPS, 16'hFFFF, 16'd1,
+                    $sformatf("%s: command %0d cycles after the stray beat, request %0d cycles after it", what, offset,
+                              stray_request_at - stray_taken_at));
+  endtask
+
+  // Case 1: lane 0 fills its skip window for slot 1, 16 beats back to back, so after five beats the port takes one
+  // beat every four cycles. The stray beat for lane 0, slot 0 waits behind them, and the command for slot 0 over
+  // lanes 0 and 1 is sent `delay` cycles after the beat is queued at the fabric.
+  task automatic stray_behind_full_lane(bit kind, int delay, bit union_op, int window_ids, output longint offset);
+    pli_list busy[MAX_LANES];
+    pli_list lists[MAX_LANES];
+    pli_query first;
+    pli_query second;
+    id_t ids[$];
+    int waited = 0;
+    string what;
+
+    what = $sformatf("stray %s beat behind lane 0's window, %s sent %0d cycles after it", kind ? "skip" : "block",
+                     union_op ? "union" : "intersection", delay);
+    stray_clear_drops();
+    set_pacing(40, 40, 0, 100, 0, 100);
+    empty_lists(busy);
+    make_stride(ids, 5000, 3, window_ids);
+    busy[0] = list_of(ids);
+    send_query(1, 1'b0, 8'h01, busy, first);
+    while (!(fill_valid === 1'b1 && fill_ready === 1'b0 && fill_lane === 3'd0 && fill_slot === 2'd1)) begin
+      @(negedge clk);
+      waited++;
+      if (waited > STRAY_WAIT) begin
+        bench_fail($sformatf("testbench: %s: the fill port never waited on lane 0", what));
+        return;
+      end
+    end
+    stray_watch_start(0, 0);
+    u_fabric.inject_stray(0, 0, kind, 1);
+    wait_cycles(delay);
+    empty_lists(lists);
+    make_stride(ids, 100, 2, 400);
+    lists[0] = list_of(ids);
+    make_stride(ids, 100, 3, 300);
+    lists[1] = list_of(ids);
+    send_query(0, union_op, 8'h03, lists, second);
+    stray_trial_end(what, offset);
+  endtask
+
+  // Case 2: the union command for slot 0 over lanes 0 and 5 comes first, and the stray beat for lane 5, slot 0 is
+  // taken `delay` cycles after it. With hold_requests the request port stays not ready until the beat is taken. With
+  // meet the union is over lane 5 alone, and the port turns ready so that lane 5's waiting request is transferred in
+  // the cycle that the beat is taken.
+  task automatic stray_after_command(bit kind, int delay, bit hold_requests, bit meet, output longint offset);
+    pli_list lists[MAX_LANES];
+    pli_query query;
+    id_t ids[$];
+    int waited = 0;
+    string what;
+
+    what = $sformatf("stray %s beat for lane 5 %0d cycles after the union command%s", kind ? "skip" : "block", delay,
+                     meet ? ", in the cycle of the request's transfer" : hold_requests ? ", requests held" : "");
+    stray_clear_drops();
+    set_pacing(4, 4, 0, hold_requests ? 0 : 100, 0, 100);
+    wait_cycles(2);
+    empty_lists(lists);
+    make_stride(ids, 32'hFFFF_FFFF - 23 * 977, 977, 24);
+    lists[5] = list_of(ids);
+    make_stride(ids, 7, 5, 150);
+    lists[0] = list_of(ids);
+    stray_watch_start(5, 0);
+    send_query(0, 1'b1, meet ? 8'h20 : 8'h21, lists, query);
+    wait_cycles(delay);
+    if (meet)
+      u_fabric.request_ready_percent = 100;
+    u_fabric.inject_stray(5, 0, kind, 1);
+    while (stray_taken_at < 0) begin
+      @(negedge clk);
+      waited++;
+      if (waited > STRAY_WAIT) begin
+        bench_fail($sformatf("testbench: %s: the stray beat was never taken", what));
+        return;
+      end
+    end
+    u_fabric.request_ready_percent = 100;
+    stray_trial_end(what, offset);
+    offset = -offset;
+    if (meet && stray_request_at != stray_taken_at)
+      bench_fail($sformatf("testbench: %s: request transferred at %0d, the beat taken at %0d", what, stray_request_at,
+                           stray_taken_at));
+  endtask
+
+  // Both cases, with the command 0 to STRAY_LATEST cycles after the stray beat and the beat queued behind a full
+  // lane, and with the beat 0 to STRAY_LATEST cycles after the command but ahead of its lane's request.
+  task automatic run_stray_cases();
+    int command_gaps[int];
+    int beat_gaps[int];
+    longint offset;
+
+    progress("stray fill beats ahead of their slot's next query");
+    stray_behind_full_lane(1'b0, 0, 1'b1, 3000, offset);
+    command_gaps[int'(offset)]++;
+    stray_behind_full_lane(1'b1, 0, 1'b0, 3000, offset);
+    command_gaps[int'(offset)]++;
+    for (int delay = 0; delay <= STRAY_LATEST + 8; delay++)
+      for (int kind = 0; kind < 2; kind++) begin
+        stray_behind_full_lane(1'(kind), delay, 1'(delay % 2), 200, offset);
+        command_gaps[int'(offset)]++;
+      end
+    for (int gap = 0; gap <= STRAY_LATEST; gap++)
+      if (command_gaps[gap] == 0)
+        bench_fail($sformatf("testbench: no trial took the command %0d cycles after the stray beat", gap));
+
+    for (int delay = 0; delay <= STRAY_LATEST; delay++) begin
+      stray_after_command(1'(delay % 2), delay, 1'b1, 1'b0, offset);
+      beat_gaps[int'(offset)]++;
+    end
+    for (int delay = 0; delay <= 4; delay++) begin
+      stray_after_command(1'(delay % 2), delay, 1'b0, 1'b0, offset);
+      beat_gaps[int'(offset)]++;
+    end
+    stray_after_command(1'b0, STRAY_LATEST, 1'b1, 1'b1, offset);
+    stray_after_command(1'b1, STRAY_LATEST, 1'b1, 1'b1, offset);
+    for (int gap = 0; gap <= STRAY_LATEST; gap++)
+      if (beat_gaps[gap] == 0)
+        bench_fail($sformatf("testbench: no trial took the stray beat %0d cycles after the command", gap));
+    progress($sformatf("%0d stray beat trials", stray_trials));
+  endtask
+
+  // A share of the trials for the sign-off bench, which runs review: the command 0, 3, 6, 9 and 12 cycles after a
+  // beat queued behind a full lane, a beat after the command with the request held, and one in its request's cycle
+  task automatic run_stray_review();
+    longint offset;
+    for (int delay = 6; delay <= 18; delay += 3)
+      stray_behind_full_lane(1'(delay % 2), delay, 1'(delay % 2), 200, offset);
+    stray_after_command(1'b0, 2, 1'b1, 1'b0, offset);
+    stray_after_command(1'b1, STRAY_LATEST, 1'b1, 1'b1, offset);
+  endtask
+
+  task automatic test_stray_fill();
+    start_engine(1'b0);
+    run_stray_cases();
+  endtask
+
   // select and run the test
   initial begin
     string name;
@@ -2503,6 +2705,7 @@
       "queries_wrap": watchdog_cycles = 1500000;
       "unmapped_error": watchdog_cycles = 100000;
       "idle": watchdog_cycles = 40000;
+      "stray_fill": watchdog_cycles = 400000;
       default: watchdog_cycles = 1000;
     endcase
     test_name = name;
@@ -2520,6 +2723,7 @@
       "queries_wrap": test_queries_wrap();
       "unmapped_error": test_unmapped_error();
       "idle": test_idle();
+      "stray_fill": test_stray_fill();
       default: bench_fail($sformatf("unknown test %s", name));
     endcase
 
--- a/tb/rila_pli_lanes6_tb.sv
+++ b/tb/rila_pli_lanes6_tb.sv
@@ -260,6 +260,80 @@
     lists[7] = encode_list(ids, 1, rng);
   endfunction
 
+  // Stray beats for lane 5, the last built lane, slot 0, after the union command for slot 0 over lanes 0 and 5
+  // (interface, section "Fill beats"). The beat is taken `delay` cycles after the command, ahead of lane 5's first
+  // request for the slot, which the request port holds until the beat is taken when hold_requests is set. The beat
+  // must be dropped and counted once, and the union must be that of its lists.
+  bit stray_watch = 1'b0;
+  longint stray_taken_at = -1;
+  longint stray_command_at = -1;
+  longint stray_request_at = -1;
+
+  always @(posedge clk)
+    if (stray_watch && rst_n === 1'b1) begin
+      if (stray_taken_at < 0 && fill_valid === 1'b1 && fill_ready === 1'b1 && fill_lane == 3'd5 && fill_slot == 2'd0)
+        stray_taken_at = cycle;
+      if (stray_command_at < 0 && qcmd_valid === 1'b1 && qcmd_ready === 1'b1 && qcmd_data[1:0] == 2'd0)
+        stray_command_at = cycle;
+      if (stray_request_at < 0 && breq_valid === 1'b1 && breq_ready === 1'b1 && breq_data[2:0] == 3'd5
+          && breq_data[4:3] == 2'd0)
+        stray_request_at = cycle;
+    end
+
+  task automatic stray_lane5(bit kind, int delay, bit hold_requests);
+    pli_list lists[MAX_LANES];
+    id_t ids[$];
+    id_t none[$];
+    int waited = 0;
+    string what;
+
+    what = $sformatf("stray %s beat for lane 5 %0d cycles after the union command%s", kind ? "skip" : "block", delay,
+                     hold_requests ? ", requests held" : "");
+    u_fabric.latency_min = 4;
+    u_fabric.latency_max = 4;
+    u_fabric.gap_percent = 0;
+    u_fabric.request_ready_percent = hold_requests ? 0 : 100;
+    wait_cycles(2);
+    for (int k = 0; k < MAX_LANES; k++)
+      lists[k] = encode_list(none, 1, rng);
+    make_stride(ids, 32'hFFFF_FFFF - 23 * 977, 977, 24);
+    lists[5] = encode_list(ids, 1, rng);
+    make_stride(ids, 7, 5, 150);
+    lists[0] = encode_list(ids, 1, rng);
+    stray_taken_at = -1;
+    stray_command_at = -1;
+    stray_request_at = -1;
+    stray_watch = 1'b1;
+    send_query(0, 1'b1, 8'h21, lists);
+    wait_cycles(delay);
+    u_fabric.inject_stray(5, 0, kind, 1);
+    while (stray_taken_at < 0 && waited < 2000) begin
+      @(negedge clk);
+      waited++;
+    end
+    u_fabric.request_ready_percent = 100;
+    wait_idle(4000, what);
+    while (u_fabric.answers.size() != 0 || u_fabric.strays.size() != 0)
+      @(negedge clk);
+    wait_cycles(10);
+    stray_watch = 1'b0;
+    if (stray_taken_at < 0 || stray_command_at < 0 || stray_request_at < stray_taken_at)
+      bench_fail($sformatf("testbench: %s: stray beat at %0d, command at %0d, first request at %0d", what,
+                           stray_taken_at, stray_command_at, stray_request_at));
+    progress($sformatf("%s: beat %0d cycles after the command, request %0d cycles after the beat", what,
+                       stray_taken_at - stray_command_at, stray_request_at - stray_taken_at));
+    expect_register(REG_FILL_DROPS, 16'd1, what);
+    write_register(REG_CONTROL, 16'h0002);
+    wait_cycles(20);
+  endtask
+
+  task automatic run_stray_lane5();
+    for (int delay = 0; delay <= 12; delay++)
+      stray_lane5(1'(delay % 2), delay, 1'b1);
+    stray_lane5(1'b0, 2, 1'b0);
+    stray_lane5(1'b1, 3, 1'b0);
+  endtask
+
   initial begin
     pli_list lists[MAX_LANES];
 
@@ -313,6 +387,7 @@
                        u_fabric.beats_sent));
     if (u_host.completed != 4)
       bench_fail($sformatf("%0d of 4 queries completed", u_host.completed));
+    run_stray_lane5();
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0)
       $display("BENCH PASS");
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -12,3 +12,4 @@
 queries_done   +test=queries_done +seed=6
 queries_wrap   +test=queries_wrap +seed=7
 idle           +test=idle
+stray_fill     +test=stray_fill +seed=8

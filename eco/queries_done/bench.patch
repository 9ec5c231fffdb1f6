--- a/tb/pli_host_bfm.sv
+++ b/tb/pli_host_bfm.sv
@@ -20,6 +20,7 @@
   localparam int READY_RANDOM = 1;
   localparam int READY_BURSTS = 2;
   localparam int READY_HELD = 3;
+  localparam int READY_PULSE = 4;
 
   localparam int BUFFER_DEPTH = 2;
 
@@ -29,6 +30,9 @@
   int burst_max = 8;
   int free_limit = 40;
 
+  // raise res_ready for the one cycle after the next rising edge, in READY_PULSE
+  bit ready_pulse = 1'b0;
+
   pli_images images;
   pli_rng rng;
 
@@ -300,6 +304,12 @@
         return burst_ready;
       end
       READY_HELD: return 1'b0;
+      READY_PULSE: begin
+        if (!ready_pulse)
+          return 1'b0;
+        ready_pulse = 1'b0;
+        return 1'b1;
+      end
       default: return 1'b1;
     endcase
   endfunction
--- a/tb/rila_pli_tb.sv
+++ b/tb/rila_pli_tb.sv
@@ -16,6 +16,7 @@
   localparam bit [7:0] REG_BIST_FAIL1 = 8'h04;
   localparam bit [7:0] REG_FILL_DROPS = 8'h05;
   localparam bit [7:0] REG_LANES = 8'h06;
+  localparam bit [7:0] REG_QUERIES_DONE = 8'h07;
 
   localparam int RESET_CYCLES = 24;
   localparam int RING_RESET_CYCLES = 4;
@@ -294,6 +295,25 @@
       check_known(7, $isunknown(ring_out), $sformatf("%h", ring_out));
   end
 
+  // Count the res_last beats that the host accepts, from 0 at each release of rst_n, and time clk and each
+  // counted beat for the read sweep.
+  pli_done_count done_count = new();
+  realtime done_taken_at = -1.0;
+  realtime clk_rise_at = 0.0;
+  realtime clk_period = 0.0;
+
+  always @(posedge clk) begin
+    if (clk_rise_at > 0.0)
+      clk_period = $realtime - clk_rise_at;
+    clk_rise_at = $realtime;
+    if (rst_n !== 1'b1)
+      done_count.clear();
+    else if (res_valid === 1'b1 && res_ready === 1'b1 && res_last === 1'b1) begin
+      done_count.take();
+      done_taken_at = $realtime;
+    end
+  end
+
   // log port transfers for the checks of order
   bit order_log = 1'b0;
   int last_breq_lane = -1;
@@ -396,6 +416,44 @@
       bench_fail($sformatf("write of register %h ended with status %0d", address, status));
   endtask
 
+  // Read QUERIES_DONE. Its first frame must start the access, so the value lies between the host's counts at
+  // that frame and at the Done answer.
+  task automatic read_queries_done(output bit [15:0] value, output bit [15:0] low, output bit [15:0] high);
+    bit [1:0] status;
+    bit lost;
+    int frames = 0;
+
+    low = done_count.count;
+    core_access(1'b0, REG_QUERIES_DONE, 16'h0, status, value, lost);
+    if (!lost && status != RETRY)
+      bench_fail($sformatf("first read frame of QUERIES_DONE answered status %0d with data %h, not Retry", status,
+                           value));
+    while (!lost && status == RETRY && frames < 300) begin
+      core_access(1'b0, REG_QUERIES_DONE, 16'h0, status, value, lost);
+      frames++;
+    end
+    high = done_count.count;
+    if (lost || status != DONE)
+      bench_fail($sformatf("read of QUERIES_DONE ended with status %0d after %0d frames", status, frames + 1));
+  endtask
+
+  task automatic expect_queries_done(string what);
+    bit [15:0] value;
+    bit [15:0] low;
+    bit [15:0] high;
+
+    read_queries_done(value, low, high);
+    if (low == high && value != low)
+      bench_fail($sformatf("%s: QUERIES_DONE reads %0d, the host accepted %0d res_last beats", what, value, low));
+    else if (!done_count.in_window(value, low, high))
+      bench_fail($sformatf("%s: QUERIES_DONE reads %0d, the host's count went from %0d to %0d during the read", what,
+                           value, low, high));
+    else if (low == high)
+      progress($sformatf("%s: QUERIES_DONE %0d", what, value));
+    else
+      progress($sformatf("%s: QUERIES_DONE %0d, host count %0d to %0d during the read", what, value, low, high));
+  endtask
+
   // send one frame, which must come back with Error when its header arrives well inside a core reset
   task automatic core_access(bit write, bit [7:0] address, bit [15:0] data, output bit [1:0] status,
                              output bit [15:0] value, output bit lost);
@@ -696,6 +754,7 @@
                            rate));
     wait_idle(20000, "four intersections");
     expect_register(REG_FILL_DROPS, 16'hFFFF, 16'h0, "no fill beat dropped");
+    expect_queries_done("after the workload");
   endtask
 
   // run the memory BIST
@@ -811,6 +870,8 @@
           wait_cycles(rng.below(200));
         if (rng.chance(8))
           expect_register(REG_FILL_DROPS, 16'hFFFF, 16'h0, "no fill beat dropped");
+        if (i % 5 == 4)
+          expect_queries_done($sformatf("phase %0d, mid-traffic", phase));
       end
       wait_idle(100000, $sformatf("phase %0d", phase));
       progress($sformatf("%0d queries done, %0d result beats, %0d block and %0d skip requests",
@@ -819,6 +880,7 @@
     wait_cycles(50);
     expect_register(REG_STATUS, 16'h01F1, 16'h0, "engine idle");
     expect_register(REG_FILL_DROPS, 16'hFFFF, 16'h0, "no fill beat dropped");
+    expect_queries_done("after the random traffic");
     if (u_host.empty_union_beats != 0)
       progress($sformatf("%0d union beats carried no ID", u_host.empty_union_beats));
     progress($sformatf("%0d lists of more than 64 blocks, up to %0d slots busy at once", long_lists,
@@ -953,6 +1015,7 @@
       expect_drops(1, 1, "one stray beat after the core reset");
       queue_random_queries(4);
       wait_idle(60000, "queries after the core reset");
+      expect_queries_done($sformatf("rst_n alone in mid-traffic, round %0d", round));
       write_register(REG_CONTROL, 16'h0002);
     end
 
@@ -985,6 +1048,7 @@
       bench_fail($sformatf("read after the ring reset answered status %0d", status));
     expect_drops(2, 2, "drops across a ring reset");
     wait_idle(60000, "queries across the ring reset");
+    expect_queries_done("ring_rst_n alone during a read");
 
     // pulse ring_rst_n alone after a write was taken, which must not repeat the write
     progress("ring_rst_n alone after a write");
@@ -1030,6 +1094,7 @@
       expect_register(REG_FILL_DROPS, 16'hFFFF, 16'h0, "no drops after both resets");
       queue_random_queries(4);
       wait_idle(60000, "queries after both resets");
+      expect_queries_done($sformatf("both resets in mid-traffic, round %0d", round));
     end
   endtask
 
@@ -1461,7 +1526,9 @@
     u_ring.frame(ring_header(1'b0, 0, ERROR, REG_STATUS), 16'h1234, 1'b0, header, data, lost, latency);
     if (lost || header != ring_header(1'b0, 0, ERROR, REG_STATUS) || data != 16'h1234)
       bench_fail($sformatf("answered read came back as %h %h", header, data));
-    expect_register(8'h07, 16'hFFFF, 16'h0, "unused address 07");
+    expect_queries_done("before any query");
+    expect_register(8'h08, 16'hFFFF, 16'h0, "unused address 08");
+    expect_register(8'h80, 16'hFFFF, 16'h0, "unused address 80");
     expect_register(8'hFF, 16'hFFFF, 16'h0, "unused address FF");
     write_register(8'h40, 16'hFFFF);
     expect_register(REG_LANES, 16'hFFFF, 16'(lanes), "LANES");
@@ -1690,6 +1757,189 @@
     review_result_order();
   endtask
 
+  // Treat clock edges closer than this, in ns, as one instant, since the simulators keep time at different precisions.
+  localparam real TIME_GRAIN = 1.0e-5;
+
+  // Take one res_last beat at each clk edge around the access of a QUERIES_DONE read. The port is held, and the
+  // host raises res_ready for exactly one edge, counted from the ring_clk edge that samples the read's header.
+  task automatic queries_done_meet();
+    pli_list lists[MAX_LANES];
+    pli_query query;
+    bit [15:0] value;
+    bit [15:0] count_before;
+    bit [15:0] expected;
+    bit [1:0] status;
+    bit lost;
+    int frames;
+    int waited;
+    realtime header_at;
+    realtime target_at;
+    string profile = "";
+
+    progress($sformatf("one res_last beat at each clk edge from -1 to 6 around a QUERIES_DONE read, the read data loaded at edge %0d",
+                       READ_TAKEN_EDGE));
+    wait_idle(20000, "queries ahead of the read sweep");
+    set_pacing(0, 4, 0, 100, 4, 0);
+    empty_lists(lists);
+    for (int edge_index = -1; edge_index <= 6; edge_index++) begin
+      // hold the only beat of an empty-mask query at the port
+      send_query((edge_index + 1) % SLOTS, 1'b0, 8'h00, lists, query);
+      waited = 0;
+      while (res_valid !== 1'b1 && waited < 200) begin
+        @(negedge clk);
+        waited++;
+      end
+      wait_cycles(40);
+      if (res_valid !== 1'b1 || res_last !== 1'b1)
+        bench_fail($sformatf("read sweep, edge %0d: no res_last beat held at the port", edge_index));
+      count_before = done_count.count;
+
+      // send the read and pulse res_ready at the chosen edge
+      fork
+        core_access(1'b0, REG_QUERIES_DONE, 16'h0, status, value, lost);
+        begin
+          // Count edges from the first clk edge after the header's ring_clk edge. An edge at the same instant
+          // samples the request from before that edge, so it counts as ahead of the header.
+          @(posedge ring_clk);
+          header_at = $realtime + RING_PERIOD_NS;
+          target_at = clk_rise_at;
+          while (target_at < header_at + TIME_GRAIN)
+            target_at += clk_period;
+          target_at += clk_period * (edge_index - 1);
+
+          // raise the pulse flag in the falling half before the edge ahead of the target
+          do
+            @(negedge clk);
+          while ($realtime + 1.5 * clk_period < target_at - TIME_GRAIN);
+          u_host.ready_pulse = 1'b1;
+        end
+      join
+      if (lost || status != RETRY)
+        bench_fail($sformatf("read sweep, edge %0d: the read's first frame answered status %0d, not Retry", edge_index,
+                             status));
+      frames = 0;
+      while (!lost && status == RETRY && frames < 300) begin
+        core_access(1'b0, REG_QUERIES_DONE, 16'h0, status, value, lost);
+        frames++;
+      end
+      if (lost || status != DONE)
+        bench_fail($sformatf("read sweep, edge %0d: the read ended with status %0d", edge_index, status));
+      if (done_taken_at < target_at - TIME_GRAIN || done_taken_at > target_at + TIME_GRAIN
+          || done_count.count != count_before + 16'd1)
+        bench_fail($sformatf("testbench: read sweep, edge %0d: beat taken at %0.4f ns, not at the edge at %0.4f ns",
+                             edge_index, done_taken_at, target_at));
+
+      // expect the beat in the value only when it was taken ahead of the load
+      expected = edge_index < READ_TAKEN_EDGE ? count_before + 16'd1 : count_before;
+      profile = {profile, value == count_before ? " old" : value == count_before + 16'd1 ? " new" : " bad"};
+      if (value != expected)
+        bench_fail($sformatf("read sweep: QUERIES_DONE reads %0d with the beat taken at clk edge %0d after the header's ring_clk edge, expected %0d (%0d before the beat)",
+                             value, edge_index, expected, count_before));
+      wait_cycles(30);
+    end
+    progress($sformatf("values read with the beat at edges -1 to 6:%s", profile));
+    set_pacing(0, 4, 0, 100, 0, 100);
+  endtask
+
+  task automatic test_queries_done();
+    bit [15:0] count_before;
+
+    start_engine(1'b0);
+    expect_queries_done("out of reset");
+
+    // count random traffic, with reads while it runs
+    for (int phase = 0; phase < 3; phase++) begin
+      random_pacing();
+      progress($sformatf("phase %0d: twelve random queries, result port mode %0d", phase, u_host.ready_mode));
+      for (int i = 0; i < 12; i++) begin
+        wait_waiting_below(2);
+        u_host.send(random_query(1'b0));
+        if (i % 3 == 2)
+          expect_queries_done($sformatf("phase %0d, mid-traffic", phase));
+      end
+      wait_idle(60000, $sformatf("phase %0d", phase));
+      expect_queries_done($sformatf("phase %0d, idle", phase));
+    end
+
+    // read unused addresses while the count is not 0
+    expect_register(8'h08, 16'hFFFF, 16'h0, "unused address 08 beside a count");
+    expect_register(8'h0F, 16'hFFFF, 16'h0, "unused address 0F beside a count");
+    expect_register(8'h87, 16'hFFFF, 16'h0, "unused address 87 beside a count");
+    expect_register(8'hFF, 16'hFFFF, 16'h0, "unused address FF beside a count");
+
+    // write the register, which must leave the count alone
+    progress("write to QUERIES_DONE");
+    write_register(REG_QUERIES_DONE, 16'h0000);
+    write_register(REG_QUERIES_DONE, 16'hFFFF);
+    expect_queries_done("after two writes");
+
+    // pulse rst_n alone, which clears the count
+    progress("rst_n alone while idle");
+    count_before = done_count.count;
+    if (count_before == 0)
+      bench_fail("testbench: no query counted ahead of the core reset");
+    core_reset(RESET_CYCLES);
+    wait_cycles(50);
+    expect_queries_done($sformatf("after rst_n alone, %0d before", count_before));
+    set_pacing(1, 30, 20, 80, 2, 100);
+    queue_random_queries(5);
+    wait_idle(60000, "queries after rst_n alone");
+    expect_queries_done("five queries after rst_n alone");
+
+    // pulse ring_rst_n alone, which leaves it counting
+    progress("ring_rst_n alone while idle");
+    count_before = done_count.count;
+    ring_reset(RING_RESET_CYCLES);
+    wait_ring_first_edge();
+    expect_queries_done($sformatf("after ring_rst_n alone, %0d before", count_before));
+    progress("ring_rst_n alone in mid-traffic");
+    queue_random_queries(6);
+    wait_cycles(rng.range(50, 300));
+    ring_reset(RING_RESET_CYCLES);
+    wait_ring_first_edge();
+    expect_queries_done("just after ring_rst_n alone in mid-traffic");
+    wait_idle(60000, "queries across ring_rst_n alone");
+    expect_queries_done("queries across ring_rst_n alone");
+
+    queries_done_meet();
+    expect_queries_done("after the read sweep");
+  endtask
+
+  // run 65,537 empty-mask queries, so that QUERIES_DONE wraps from FFFF to 0 and counts on
+  localparam int WRAP_QUERIES = 65535;
+
+  task automatic test_queries_wrap();
+    pli_list lists[MAX_LANES];
+    pli_query query;
+    bit [15:0] value;
+    bit [15:0] low;
+    bit [15:0] high;
+
+    start_engine(1'b0);
+    set_pacing(0, 4, 0, 100, 0, 100);
+    empty_lists(lists);
+    progress($sformatf("%0d empty-mask queries", WRAP_QUERIES));
+    for (int sent = 1; sent <= WRAP_QUERIES; sent++) begin
+      wait_waiting_below(4);
+      send_query(sent % SLOTS, 1'b0, 8'h00, lists, query);
+      if (sent % 8192 == 0)
+        progress($sformatf("%0d queries sent, %0d counted", sent, done_count.total));
+    end
+    wait_idle(20000, "the last queries before the wrap");
+    expect_queries_done("before the wrap");
+    for (int step = 0; step < 2; step++) begin
+      send_query(step, 1'b0, 8'h00, lists, query);
+      wait_idle(2000, "a query across the wrap");
+      read_queries_done(value, low, high);
+      if (value != 16'(step) || high != 16'(step))
+        bench_fail($sformatf("QUERIES_DONE reads %h after %0d accepted res_last beats, expected %h", value,
+                             done_count.total, 16'(step)));
+      else
+        progress($sformatf("QUERIES_DONE %h after %0d queries", value, done_count.total));
+    end
+    $display("FIGURE queries_done_total %0d", done_count.total);
+  endtask
+
   // select and run the test
   initial begin
     string name;
@@ -1712,6 +1962,8 @@
       "resets": watchdog_cycles = 200000;
       "reset_sweep": watchdog_cycles = 200000;
       "review": watchdog_cycles = 200000;
+      "queries_done": watchdog_cycles = 150000;
+      "queries_wrap": watchdog_cycles = 1500000;
       default: watchdog_cycles = 1000;
     endcase
     test_name = name;
@@ -1725,9 +1977,12 @@
       "resets": test_resets();
       "reset_sweep": test_reset_sweep();
       "review": test_review();
+      "queries_done": test_queries_done();
+      "queries_wrap": test_queries_wrap();
       default: bench_fail($sformatf("unknown test %s", name));
     endcase
 
+    expect_queries_done("end of the run");
     wait_cycles(10);
     if (first_commands != first_commands_queued)
       bench_fail($sformatf("%0d commands waited through a reset, %0d were seen in the fourth cycle after it",
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -9,3 +9,5 @@
 resets         +test=resets +seed=3
 reset_sweep    +test=reset_sweep +seed=4
 review         +test=review +seed=5
+queries_done   +test=queries_done +seed=6
+queries_wrap   +test=queries_wrap +seed=7

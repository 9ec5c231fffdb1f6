--- a/tb/rila_pli_tb.sv
+++ b/tb/rila_pli_tb.sv
@@ -2417,6 +2417,66 @@
     $display("FIGURE queries_done_total %0d", done_count.total);
   endtask
 
+  // Leave the engine without a query for about 5,000 cycles, with clk running to every lane, for the power of
+  // an idle engine. No port may move in that window, since the lanes' clock gates hold every register and
+  // memory as it was left. scan_out is left out, because in a netlist with stitched chains it shows the last
+  // register of each chain.
+  localparam int IDLE_SETTLE = 100;
+  localparam int IDLE_CYCLES = 5000;
+
+  function automatic logic [334:0] idle_ports();
+    return {qcmd_ready, res_valid, res_id, res_mask, res_slot, res_last, fill_ready, breq_valid, breq_data,
+            ring_out};
+  endfunction
+
+  task automatic test_idle();
+    pli_list lists[MAX_LANES];
+    pli_query union_query;
+    pli_query query;
+    id_t ids[$];
+    logic [334:0] held;
+    logic [334:0] now;
+    int moved = 0;
+
+    set_pacing(2, 6, 0, 100, 0, 100);
+    start_engine(1'b0);
+    wait_cycles(IDLE_SETTLE);
+    expect_register(REG_STATUS, 16'h01F1, 16'h0, "engine idle before the quiet window");
+
+    // hold the ports still through the quiet window
+    wait_cycles(IDLE_SETTLE);
+    held = idle_ports();
+    $display("FIGURE idle_start_ns %0d", $rtoi($realtime));
+    progress($sformatf("quiet window of %0d cycles", IDLE_CYCLES));
+    for (int i = 0; i < IDLE_CYCLES; i++) begin
+      @(negedge clk);
+      now = idle_ports();
+      if (now !== held) begin
+        moved++;
+        if (moved <= 4)
+          bench_fail($sformatf("port moved in the quiet window, %0d cycles in: bits %h changed", i + 1, now ^ held));
+      end
+    end
+    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
+    progress($sformatf("%0d cycles of the quiet window with a port moved", moved));
+
+    // wake the lanes with a union and an intersection over every lane
+    expect_register(REG_STATUS, 16'h01F1, 16'h0, "engine idle after the quiet window");
+    expect_register(REG_BIST_FAIL0, 16'hFFFF, 16'h0, "no BIST fail bit set in the quiet window");
+    expect_register(REG_BIST_FAIL1, 16'hFFFF, 16'h0, "no BIST fail bit set in the quiet window");
+    progress("union and intersection after the quiet window");
+    for (int k = 0; k < MAX_LANES; k++) begin
+      make_stride(ids, 4096 + k, 8, 300);
+      lists[k] = list_of(ids);
+    end
+    send_query(0, 1'b1, 8'hFF, lists, union_query);
+    matching_lists(lists, 200);
+    send_query(1, 1'b0, 8'hFF, lists, query);
+    wait_idle(20000, "queries after the quiet window");
+    expect_register(REG_FILL_DROPS, 16'hFFFF, 16'h0, "no fill beat dropped");
+    expect_queries_done("after the quiet window");
+  endtask
+
   // select and run the test
   initial begin
     string name;
@@ -2442,6 +2502,7 @@
       "queries_done": watchdog_cycles = 150000;
       "queries_wrap": watchdog_cycles = 1500000;
       "unmapped_error": watchdog_cycles = 100000;
+      "idle": watchdog_cycles = 40000;
       default: watchdog_cycles = 1000;
     endcase
     test_name = name;
@@ -2458,6 +2519,7 @@
       "queries_done": test_queries_done();
       "queries_wrap": test_queries_wrap();
       "unmapped_error": test_unmapped_error();
+      "idle": test_idle();
       default: bench_fail($sformatf("unknown test %s", name));
     endcase
 
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -11,3 +11,4 @@
 review         +test=review +seed=5
 queries_done   +test=queries_done +seed=6
 queries_wrap   +test=queries_wrap +seed=7
+idle           +test=idle

--- a/tb/pli_model_pkg.sv
+++ b/tb/pli_model_pkg.sv
@@ -453,4 +453,34 @@
     return {1'b1, write, 4'(hop), status, address};
   endfunction
 
+  // Time a core register read. The ring node raises its request at the ring_clk edge that samples the header,
+  // and the core's synchronizer passes it on after two clk edges, so the read data register loads at the third
+  // clk edge after that ring_clk edge. A change at that edge is too late for the read.
+  localparam int READ_TAKEN_EDGE = 3;
+
+  // count accepted res_last beats as QUERIES_DONE does
+  class pli_done_count;
+    bit [15:0] count;
+    longint total;
+
+    function new();
+      count = 0;
+      total = 0;
+    endfunction
+
+    function void clear();
+      count = 0;
+    endfunction
+
+    function void take();
+      count++;
+      total++;
+    endfunction
+
+    // accept a value that the count held somewhere between two samples, across the wrap too
+    function bit in_window(bit [15:0] value, bit [15:0] low, bit [15:0] high);
+      return 16'(value - low) <= 16'(high - low);
+    endfunction
+  endclass
+
 endpackage
--- a/tb/pli_model_tb.sv
+++ b/tb/pli_model_tb.sv
@@ -73,6 +73,7 @@
     pli_list list;
     pli_query query;
     pli_rng rng;
+    pli_done_count done;
     bit [255:0] beat_ids[$];
     bit [7:0] beat_masks[$];
     bit beat_lasts[$];
@@ -236,6 +237,23 @@
     expect_true(command_word(2, 1'b1, 8'hA5) == 64'h0000_0000_0000_A506, "command word");
     expect_true(ring_header(1'b1, 3, 2'd2, 8'h04) == 16'hCE04, "ring header");
 
+    $display("model: QUERIES_DONE count");
+    done = new();
+    for (int i = 0; i < 65535; i++)
+      done.take();
+    expect_true(done.count == 16'hFFFF && done.total == 65535, $sformatf("count %h after 65535 beats", done.count));
+    done.take();
+    expect_true(done.count == 16'h0000, $sformatf("count %h after 65536 beats, expected the wrap to 0", done.count));
+    done.take();
+    expect_true(done.in_window(16'h0000, 16'hFFFE, 16'h0001) && done.in_window(16'hFFFF, 16'hFFFE, 16'h0001),
+                "values across the wrap not accepted");
+    expect_true(!done.in_window(16'h0002, 16'hFFFE, 16'h0001) && !done.in_window(16'hFFFD, 16'hFFFE, 16'h0001),
+                "values outside a window across the wrap accepted");
+    expect_true(done.in_window(16'h0005, 16'h0005, 16'h0005) && !done.in_window(16'h0006, 16'h0005, 16'h0005),
+                "exact window");
+    done.clear();
+    expect_true(done.count == 0 && done.total == 65537, "clear");
+
     if (errors == 0) begin
       $display("model: %0d checks", checks);
       $display("BENCH PASS");

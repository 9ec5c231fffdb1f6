--- a/tb/pli_model_pkg.sv
+++ b/tb/pli_model_pkg.sv
@@ -483,4 +483,45 @@
     endfunction
   endclass
 
+  // register map of the ring
+  localparam bit [1:0] STATUS_NONE = 2'd0;
+  localparam bit [1:0] STATUS_DONE = 2'd1;
+  localparam bit [1:0] STATUS_RETRY = 2'd2;
+  localparam bit [1:0] STATUS_ERROR = 2'd3;
+  localparam bit [7:0] ADDRESS_ID = 8'h00;
+  localparam bit [7:0] ADDRESS_LAST_CORE = 8'h07;
+  localparam bit [15:0] ENGINE_ID = 16'h504C;
+
+  function automatic bit ring_core(bit [7:0] address);
+    return address != ADDRESS_ID && address <= ADDRESS_LAST_CORE;
+  endfunction
+
+  function automatic bit ring_unmapped(bit [7:0] address);
+    return address > ADDRESS_LAST_CORE;
+  endfunction
+
+  // An Error for an address that names no register is final, and the host must not repeat it.
+  function automatic bit ring_error_final(bit [7:0] address);
+    return ring_unmapped(address);
+  endfunction
+
+  // Give the answer that an owned frame gets at once, without the core: ID, an address that names no register, and
+  // a core register while the core is in reset. Return 0 where the core's handshake decides between Retry and Done.
+  function automatic bit ring_answer_at_once(bit write, bit [7:0] address, bit [15:0] data, bit core_in_reset,
+                                             output bit [1:0] status, output bit [15:0] value);
+    status = STATUS_NONE;
+    value = data;
+    if (address == ADDRESS_ID) begin
+      status = STATUS_DONE;
+      if (!write)
+        value = ENGINE_ID;
+      return 1'b1;
+    end
+    if (ring_unmapped(address) || core_in_reset) begin
+      status = STATUS_ERROR;
+      return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
 endpackage
--- a/tb/pli_model_tb.sv
+++ b/tb/pli_model_tb.sv
@@ -74,6 +74,11 @@
     pli_query query;
     pli_rng rng;
     pli_done_count done;
+    bit [1:0] status;
+    bit [15:0] value;
+    bit [15:0] data;
+    int unmapped;
+    bit [7:0] samples[$] = '{8'h08, 8'h0F, 8'h10, 8'h7F, 8'h80, 8'hFF};
     bit [255:0] beat_ids[$];
     bit [7:0] beat_masks[$];
     bit beat_lasts[$];
@@ -254,6 +259,36 @@
     done.clear();
     expect_true(done.count == 0 && done.total == 65537, "clear");
 
+    $display("model: ring answers by address");
+    expect_true(ring_answer_at_once(1'b0, 8'h00, 16'h1234, 1'b0, status, value) && status == 2'd1 && value == 16'h504C,
+                $sformatf("ID read answered %0d with %h", status, value));
+    expect_true(ring_answer_at_once(1'b1, 8'h00, 16'h1234, 1'b1, status, value) && status == 2'd1 && value == 16'h1234,
+                $sformatf("ID write in a core reset answered %0d with %h", status, value));
+    for (int address = 1; address <= 7; address++) begin
+      expect_true(ring_core(8'(address)) && !ring_error_final(8'(address)), $sformatf("%h not a core register", address));
+      expect_true(!ring_answer_at_once(1'b0, 8'(address), 16'hA5A5, 1'b0, status, value),
+                  $sformatf("core register %h answered at once out of reset", address));
+      expect_true(ring_answer_at_once(1'b0, 8'(address), 16'hA5A5, 1'b1, status, value) && status == 2'd3
+                  && value == 16'hA5A5, $sformatf("core register %h in a core reset answered %0d with %h", address,
+                                                 status, value));
+    end
+    unmapped = 0;
+    for (int address = 8; address < 256; address++)
+      for (int kind = 0; kind < 4; kind++) begin
+        data = 16'(address * 257) ^ 16'h8001;
+        if (ring_answer_at_once(1'(kind), 8'(address), data, 1'(kind >> 1), status, value) && status == 2'd3
+            && value == data && ring_error_final(8'(address)) && !ring_core(8'(address)))
+          unmapped++;
+      end
+    expect_true(unmapped == 248 * 4, $sformatf("%0d of %0d accesses above 07 answered Error with the word unchanged",
+                                               unmapped, 248 * 4));
+    foreach (samples[i]) begin
+      expect_true(ring_answer_at_once(1'b0, samples[i], 16'h0000, 1'b0, status, value) && status == 2'd3
+                  && value == 16'h0000, $sformatf("read of %h answered %0d with %h", samples[i], status, value));
+      expect_true(ring_answer_at_once(1'b1, samples[i], 16'hFFFF, 1'b0, status, value) && status == 2'd3
+                  && value == 16'hFFFF, $sformatf("write to %h answered %0d with %h", samples[i], status, value));
+    end
+
     if (errors == 0) begin
       $display("model: %0d checks", checks);
       $display("BENCH PASS");

--- a/rtl/pli_ring_node.sv
+++ b/rtl/pli_ring_node.sv
@@ -90,7 +90,10 @@
     if (is_id) begin
       answer_data = ENGINE_ID;
     end else if (!is_core) begin
-      answer_data = 16'h0000;
+      // Release 1.3: an address that names no register answers Error at once, read or write,
+      // starts no handshake and lets the data word pass unchanged
+      answer = RING_ERROR;
+      answer_reply = 1'b0;
     end else if (core_reset_s) begin
       answer = RING_ERROR;
       answer_reply = 1'b0;

--- a/rtl/pli_pkg.sv
+++ b/rtl/pli_pkg.sv
@@ -29,6 +29,7 @@
   localparam logic [7:0] REG_BIST_FAIL1 = 8'h04;
   localparam logic [7:0] REG_FILL_DROPS = 8'h05;
   localparam logic [7:0] REG_LANES = 8'h06;
+  localparam logic [7:0] REG_QUERIES_DONE = 8'h07;
   localparam logic [15:0] ENGINE_ID = 16'h504C;
 
   // ring status codes
--- a/rtl/pli_ring_node.sv
+++ b/rtl/pli_ring_node.sv
@@ -74,7 +74,7 @@
   assign own = header && status == RING_NONE && hop == 4'd0;
   assign pass_on = header && status == RING_NONE && hop != 4'd0;
   assign is_id = address == REG_ID;
-  assign is_core = address >= REG_CONTROL && address <= REG_LANES;
+  assign is_core = address >= REG_CONTROL && address <= REG_QUERIES_DONE;
   assign busy = req_q || ack_s;
   assign hit = data_valid_q && addr_q == address;
   assign complete = req_q && ack_s;
--- a/rtl/pli_ring_regs.sv
+++ b/rtl/pli_ring_regs.sv
@@ -17,6 +17,7 @@
   input  logic [3:0]  slot_busy,
   input  logic        union_running,
   input  logic [8:0]  fill_drop,
+  input  logic        query_done,
   input  logic [3:0]  lanes
 );
 
@@ -32,6 +33,7 @@
   logic [8:0]  drop_q;
   logic [3:0]  drop_count_q;
   logic [15:0] drops_q;
+  logic [15:0] queries_done_q;
 
   logic        access;
   logic [15:0] read_data;
@@ -86,6 +88,7 @@
       REG_BIST_FAIL1: read_data = {bist_done, 7'h00, bist_fail[23:16]};
       REG_FILL_DROPS: read_data = drops_q;
       REG_LANES:      read_data = {12'h000, lanes};
+      REG_QUERIES_DONE: read_data = queries_done_q;
       default:        read_data = 16'h0000;
     endcase
   end
@@ -126,6 +129,15 @@
     end
   end
 
+  // count accepted res_last beats
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      queries_done_q <= 16'h0000;
+    end else if (query_done) begin
+      queries_done_q <= queries_done_q + 16'h0001;
+    end
+  end
+
   assign hs_ack = ack_q;
   assign hs_rdata = rdata_q;
   assign bist_start = bist_start_q;
--- a/rtl/rila_pli.sv
+++ b/rtl/rila_pli.sv
@@ -531,6 +531,7 @@
     .slot_busy(slot_busy),
     .union_running(union_running),
     .fill_drop(fill_drop),
+    .query_done(res_valid & res_ready & res_last),
     .lanes(4'(LANES))
   );
 

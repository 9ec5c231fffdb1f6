--- a/rtl/pli_lane.sv
+++ b/rtl/pli_lane.sv
@@ -50,6 +50,7 @@
   output logic [2:0] bist_fail,
 
   // test pins reach the scan flops when the chains are stitched
+  // scan_en also opens every clock gate, so that the chains shift through the gated registers.
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic test_mode,
   input  logic scan_en,
@@ -141,6 +142,7 @@
   pli_lane_walker u_walker (
     .clk           (clk),
     .rst_n         (lane_rst_n),
+    .scan_en       (scan_en),
     .lane_id       (lane_id_q),
     .slot_start    (slot_start),
     .slot_stop     (slot_stop),
@@ -175,6 +177,7 @@
   pli_lane_fill u_fill (
     .clk           (clk),
     .rst_n         (lane_rst_n),
+    .scan_en       (scan_en),
     .fill_valid    (fill_valid),
     .fill_slot     (fill_slot),
     .fill_kind     (fill_kind),
@@ -200,6 +203,7 @@
   pli_lane_decoder u_decoder (
     .clk         (clk),
     .rst_n       (lane_rst_n),
+    .scan_en     (scan_en),
     .slot_active (slot_active),
     .slot_decode (slot_decode),
     .blk_width   (blk_width),
@@ -222,6 +226,7 @@
   pli_lane_head u_head (
     .clk          (clk),
     .rst_n        (lane_rst_n),
+    .scan_en      (scan_en),
     .cand_valid   (cand_valid),
     .cand_slot    (cand_slot),
     .cand_match   (cand_match),
@@ -309,6 +314,7 @@
   // skip table, fill writes ahead of reads
   pli_sram_sp256x64 u_skip_table (
     .clk        (clk),
+    .scan_en    (scan_en),
     .mbist_en   (mbist_en_q),
     .func_ce    (table_we | table_re),
     .func_we    (table_we),
@@ -324,6 +330,7 @@
   // block buffer, two halves of one word
   pli_sram_tp128x64 u_buf_lo (
     .clk        (clk),
+    .scan_en    (scan_en),
     .mbist_en   (mbist_en_q),
     .func_we    (buf_we),
     .func_waddr (buf_waddr),
@@ -340,6 +347,7 @@
 
   pli_sram_tp128x64 u_buf_hi (
     .clk        (clk),
+    .scan_en    (scan_en),
     .mbist_en   (mbist_en_q),
     .func_we    (buf_we),
     .func_waddr (buf_waddr),
--- a/rtl/pli_lane_decoder.sv
+++ b/rtl/pli_lane_decoder.sv
@@ -3,6 +3,7 @@
 module pli_lane_decoder (
   input  logic clk,
   input  logic rst_n,
+  input  logic scan_en,
 
   input  logic [3:0] slot_active,
   input  logic [3:0] slot_decode,
@@ -220,8 +221,33 @@
 
   assign pick_width = blk_width[pick];
 
-  always_ff @(posedge clk) begin
-    if (job_state == J_IDLE && pick_found) begin
+  // clock the job registers only when a job starts or extracts, and the low word only when it loads
+  logic job_start;
+  logic job_write;
+  logic low_write;
+  logic job_clk;
+  logic low_clk;
+
+  assign job_start = (job_state == J_IDLE) & pick_found;
+  assign job_write = job_start | extract;
+  assign low_write = (job_state == J_LOW) | (extract & word_cross);
+
+  pli_clock_gate u_job_gate (
+    .clk         (clk),
+    .enable      (job_write),
+    .test_enable (scan_en),
+    .gclk        (job_clk)
+  );
+
+  pli_clock_gate u_low_gate (
+    .clk         (clk),
+    .enable      (low_write),
+    .test_enable (scan_en),
+    .gclk        (low_clk)
+  );
+
+  always_ff @(posedge job_clk) begin
+    if (job_start) begin
       job_mask <= (pick_width[5]) ? 32'hFFFF_FFFF : ((32'd1 << pick_width[4:0]) - 32'd1);
       job_step <= {pick_width, 2'b00};
       job_offset[0] <= {1'b0, slot_offset[pick]};
@@ -233,7 +259,7 @@
       job_word <= slot_word[pick];
       job_words <= block_words(pick_width);
       job_addr <= blk_word[pick][4:0] + slot_word[pick];
-    end else if (extract) begin
+    end else begin
       job_done <= job_done + 8'd4;
       for (int k = 0; k < 4; k++) begin
         job_offset[k] <= job_offset[k] + job_step - (word_cross ? 8'd128 : 8'd0);
@@ -243,9 +269,10 @@
         job_addr <= job_addr + 5'd1;
       end
     end
-    if (job_state == J_LOW || (extract && word_cross)) begin
-      low_word <= buf_rdata;
-    end
+  end
+
+  always_ff @(posedge low_clk) begin
+    low_word <= buf_rdata;
   end
 
   // unpack four deltas
@@ -269,11 +296,33 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Clock each stage's data only behind its valid. Nothing reads a stage whose valid is low, so
+  // holding it there changes no output.
+  logic extract_clk;
+  logic prefix_clk;
+
+  pli_clock_gate u_extract_gate (
+    .clk         (clk),
+    .enable      (extract),
+    .test_enable (scan_en),
+    .gclk        (extract_clk)
+  );
+
+  pli_clock_gate u_prefix_gate (
+    .clk         (clk),
+    .enable      (extract_valid),
+    .test_enable (scan_en),
+    .gclk        (prefix_clk)
+  );
+
+  always_ff @(posedge extract_clk) begin
     extract_slot <= job_slot;
     extract_last <= last_group;
     extract_mask <= delta_valid;
     extract_delta <= delta;
+  end
+
+  always_ff @(posedge prefix_clk) begin
     prefix_slot <= extract_slot;
     prefix_last <= extract_last;
     prefix_mask <= extract_mask;
@@ -305,11 +354,24 @@
   end
 
   // per-slot position and base
-  always_ff @(posedge clk) begin
-    for (int s = 0; s < 4; s++) begin
+  // Each slot's base is clocked only when it loads or moves on.
+  logic [3:0] base_write;
+  logic [3:0] base_clk;
+
+  for (genvar s = 0; s < 4; s++) begin : g_base
+    assign base_write[s] = base_load[s] | (prefix_valid & (prefix_slot == 2'(s)));
+
+    pli_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (base_write[s]),
+      .test_enable (scan_en),
+      .gclk        (base_clk[s])
+    );
+
+    always_ff @(posedge base_clk[s]) begin
       if (base_load[s]) begin
         base[s] <= base_value[s];
-      end else if (prefix_valid && prefix_slot == 2'(s)) begin
+      end else begin
         base[s] <= base_in + prefix_sum[3];
       end
     end
--- a/rtl/pli_lane_fill.sv
+++ b/rtl/pli_lane_fill.sv
@@ -5,6 +5,7 @@
 (
   input  logic clk,
   input  logic rst_n,
+  input  logic scan_en,
 
   input  logic fill_valid,
   input  logic [1:0] fill_slot,
@@ -67,12 +68,25 @@
   assign head_kind = beat_kind[read_pointer];
   assign head_last = beat_last[read_pointer];
 
-  always_ff @(posedge clk) begin
-    if (fill_valid_q) begin
-      beat_data[write_pointer] <= fill_data_q;
-      beat_slot[write_pointer] <= fill_slot_q;
-      beat_kind[write_pointer] <= fill_kind_q;
-      beat_last[write_pointer] <= fill_last_q;
+  // clock each beat entry only when a beat lands in it
+  logic [FILL_CREDITS-1:0] beat_write;
+  logic [FILL_CREDITS-1:0] beat_clk;
+
+  for (genvar b = 0; b < FILL_CREDITS; b++) begin : g_beat
+    assign beat_write[b] = fill_valid_q & (write_pointer == 2'(b));
+
+    pli_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (beat_write[b]),
+      .test_enable (scan_en),
+      .gclk        (beat_clk[b])
+    );
+
+    always_ff @(posedge beat_clk[b]) begin
+      beat_data[b] <= fill_data_q;
+      beat_slot[b] <= fill_slot_q;
+      beat_kind[b] <= fill_kind_q;
+      beat_last[b] <= fill_last_q;
     end
   end
 
--- a/rtl/pli_lane_head.sv
+++ b/rtl/pli_lane_head.sv
@@ -5,6 +5,7 @@
 (
   input  logic clk,
   input  logic rst_n,
+  input  logic scan_en,
 
   input  logic cand_valid,
   input  logic [1:0] cand_slot,
@@ -326,20 +327,37 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (queue_pop) begin
+  // clock each queue entry only when it takes a group
+  logic queue_front;
+  logic [QUEUE_GROUPS-1:0] queue_write;
+  logic [QUEUE_GROUPS-1:0] queue_clk;
+
+  assign queue_front = (queue_count == 2'd0) | ((queue_count == 2'd1) & queue_pop);
+  assign queue_write[0] = queue_pop | (queue_push & queue_front);
+  assign queue_write[1] = queue_push & ~queue_front;
+
+  for (genvar q = 0; q < QUEUE_GROUPS; q++) begin : g_queue_gate
+    pli_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (queue_write[q]),
+      .test_enable (scan_en),
+      .gclk        (queue_clk[q])
+    );
+  end
+
+  always_ff @(posedge queue_clk[0]) begin
+    if (queue_push && queue_front) begin
+      queue_id[0] <= group_id;
+      queue_mask[0] <= group_mask;
+    end else begin
       queue_id[0] <= queue_id[1];
       queue_mask[0] <= queue_mask[1];
     end
-    if (queue_push) begin
-      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
-        queue_id[0] <= group_id;
-        queue_mask[0] <= group_mask;
-      end else begin
-        queue_id[1] <= group_id;
-        queue_mask[1] <= group_mask;
-      end
-    end
+  end
+
+  always_ff @(posedge queue_clk[1]) begin
+    queue_id[1] <= group_id;
+    queue_mask[1] <= group_mask;
   end
 
   // window and group masks
@@ -348,8 +366,6 @@
       for (int s = 0; s < 4; s++) begin
         window_mask[s] <= 4'd0;
         next_mask[s] <= 4'd0;
-        target_id[s] <= 32'd0;
-        target_match[s] <= 1'b0;
       end
     end else begin
       for (int s = 0; s < 4; s++) begin
@@ -374,27 +390,66 @@
         end else if (next_open[s]) begin
           next_mask[s] <= 4'd0;
         end
-
-        if (slot_start[s]) begin
-          target_id[s] <= 32'd0;
-          target_match[s] <= 1'b0;
-        end else if (lane_cand_valid && cand_open && lane_cand_slot == 2'(s)) begin
-          target_id[s] <= lane_cand_id;
-          target_match[s] <= lane_cand_match;
-        end
       end
     end
   end
 
-  // window and group IDs
-  always_ff @(posedge clk) begin
+  // clock each slot's target, window and group IDs only when they are written
+  logic [3:0] target_write;
+  logic [3:0] window_write;
+  logic [3:0] next_write;
+  logic [3:0] target_clk;
+  logic [3:0] window_clk;
+  logic [3:0] next_clk;
+
+  always_comb begin
     for (int s = 0; s < 4; s++) begin
-      if (load[s] || take_next[s]) begin
-        window_id[s] <= next_id[s];
+      target_write[s] = ~rst_n | slot_start[s] | (lane_cand_valid & cand_open & (lane_cand_slot == 2'(s)));
+      window_write[s] = load[s] | take_next[s];
+      next_write[s] = (queue_pop & (queue_slot == 2'(s))) | group_into_next[s];
+    end
+  end
+
+  for (genvar s = 0; s < 4; s++) begin : g_slot
+    pli_clock_gate u_target_gate (
+      .clk         (clk),
+      .enable      (target_write[s]),
+      .test_enable (scan_en),
+      .gclk        (target_clk[s])
+    );
+
+    pli_clock_gate u_window_gate (
+      .clk         (clk),
+      .enable      (window_write[s]),
+      .test_enable (scan_en),
+      .gclk        (window_clk[s])
+    );
+
+    pli_clock_gate u_next_gate (
+      .clk         (clk),
+      .enable      (next_write[s]),
+      .test_enable (scan_en),
+      .gclk        (next_clk[s])
+    );
+
+    always_ff @(posedge target_clk[s]) begin
+      if (!rst_n || slot_start[s]) begin
+        target_id[s] <= 32'd0;
+        target_match[s] <= 1'b0;
+      end else begin
+        target_id[s] <= lane_cand_id;
+        target_match[s] <= lane_cand_match;
       end
+    end
+
+    always_ff @(posedge window_clk[s]) begin
+      window_id[s] <= next_id[s];
+    end
+
+    always_ff @(posedge next_clk[s]) begin
       if (queue_pop && queue_slot == 2'(s)) begin
         next_id[s] <= queue_id[0];
-      end else if (group_into_next[s]) begin
+      end else begin
         next_id[s] <= group_id;
       end
     end
--- a/rtl/pli_lane_walker.sv
+++ b/rtl/pli_lane_walker.sv
@@ -5,6 +5,7 @@
 (
   input  logic clk,
   input  logic rst_n,
+  input  logic scan_en,
   input  logic [2:0] lane_id,
 
   input  logic [3:0] slot_start,
@@ -324,8 +325,6 @@
             next_done[s] <= 1'b1;
           end else begin
             next_ready[s] <= 1'b1;
-            next_offset[s] <= entry_offset;
-            next_width[s] <= entry_width;
           end
         end
 
@@ -355,20 +354,15 @@
             state[s] <= W_END;
           end else if (union_slot[s] || entry_reaches) begin
             state[s] <= W_DECODE;
-            width_q[s] <= entry_width;
-            count_q[s] <= entry_count;
-            prev_last[s] <= entry_last;
           end else if (entry_dec[s] != entry_req[s]) begin
             entry_dec[s] <= entry_dec[s] + 7'd1;
             word_dec[s] <= word_dec[s] + {1'b0, entry_words};
-            prev_last[s] <= entry_last;
             if (entry_dec[s] == 7'd63) begin
               state[s] <= W_SKIP_REQ;
               window[s] <= window[s] + 18'd1;
             end
           end else begin
             state[s] <= W_SEARCH;
-            prev_last[s] <= entry_last;
             search_lo[s] <= entry_dec[s] + 7'd1;
             search_hi[s] <= 7'd64;
             search_first[s] <= 1'b1;
@@ -382,7 +376,6 @@
             search_hi[s] <= probe[s];
           end else begin
             search_lo[s] <= probe[s] + 7'd1;
-            prev_last[s] <= entry_last;
           end
         end
 
@@ -442,7 +435,6 @@
           entry_req[s] <= 7'd0;
           word_dec[s] <= 7'd0;
           word_req[s] <= 7'd0;
-          prev_last[s] <= 32'd0;
           next_ready[s] <= 1'b0;
           next_done[s] <= 1'b0;
           quiet[s] <= 1'b0;
@@ -452,6 +444,55 @@
     end
   end
 
+  // Clock each slot's entry registers only when the walker takes an entry or the slot starts, and its
+  // next block only when a fetched entry arrives
+  logic [3:0] entry_write;
+  logic [3:0] fetch_write;
+  logic [3:0] entry_clk;
+  logic [3:0] fetch_clk;
+
+  always_comb begin
+    for (int s = 0; s < 4; s++) begin
+      entry_write[s] = rst_n & ((walk_return[s] & ~entry_empty
+                                 & ((state[s] == W_READ) | ((state[s] == W_SEARCH) & ~entry_reaches)))
+                              | (slot_start[s] & start_part));
+      fetch_write[s] = rst_n & fetch_return[s] & (read2_index == entry_req[s][5:0]) & ~entry_empty;
+    end
+  end
+
+  for (genvar s = 0; s < 4; s++) begin : g_slot
+    pli_clock_gate u_entry_gate (
+      .clk         (clk),
+      .enable      (entry_write[s]),
+      .test_enable (scan_en),
+      .gclk        (entry_clk[s])
+    );
+
+    pli_clock_gate u_fetch_gate (
+      .clk         (clk),
+      .enable      (fetch_write[s]),
+      .test_enable (scan_en),
+      .gclk        (fetch_clk[s])
+    );
+
+    always_ff @(posedge entry_clk[s]) begin
+      if (slot_start[s] && start_part) begin
+        prev_last[s] <= 32'd0;
+      end else begin
+        prev_last[s] <= entry_last;
+      end
+      if (walk_return[s] && state[s] == W_READ && !entry_empty && (union_slot[s] || entry_reaches)) begin
+        width_q[s] <= entry_width;
+        count_q[s] <= entry_count;
+      end
+    end
+
+    always_ff @(posedge fetch_clk[s]) begin
+      next_offset[s] <= entry_offset;
+      next_width[s] <= entry_width;
+    end
+  end
+
   // outputs
   always_comb begin
     for (int s = 0; s < 4; s++) begin
--- a/rtl/pli_sram_sp256x64.sv
+++ b/rtl/pli_sram_sp256x64.sv
@@ -5,6 +5,7 @@
 (* keep_hierarchy *)
 module pli_sram_sp256x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        mbist_en,
   input  logic        func_ce,
   input  logic        func_we,
@@ -24,6 +25,8 @@
   logic [63:0] macro_rdata;
   logic        read_q;
   logic [63:0] rdata_q;
+  logic        macro_clk;
+  logic        capture_clk;
 
   // select functional or BIST inputs
   assign macro_ce    = mbist_en ? bist_ce : func_ce;
@@ -31,8 +34,17 @@
   assign macro_addr  = mbist_en ? bist_addr : func_addr;
   assign macro_wdata = mbist_en ? bist_wdata : func_wdata;
 
+  // Clock the macro only for an access, functional or BIST. The gate takes the chip enable after
+  // the BIST select, so a cycle without ce_in loses no edge that the macro would act on.
+  pli_clock_gate u_macro_gate (
+    .clk         (clk),
+    .enable      (macro_ce),
+    .test_enable (scan_en),
+    .gclk        (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (macro_ce),
     .we_in   (macro_we),
     .addr_in (macro_addr),
@@ -46,10 +58,16 @@
   end
 
   // capture read data straight from the macro pins
-  always_ff @(posedge clk) begin
-    if (read_q) begin
-      rdata_q <= macro_rdata;
-    end
+  // The capture gate hangs on clk beside the macro's, because it opens in the cycle after the read.
+  pli_clock_gate u_capture_gate (
+    .clk         (clk),
+    .enable      (read_q),
+    .test_enable (scan_en),
+    .gclk        (capture_clk)
+  );
+
+  always_ff @(posedge capture_clk) begin
+    rdata_q <= macro_rdata;
   end
 
   assign rdata = rdata_q;
--- a/rtl/pli_sram_tp128x64.sv
+++ b/rtl/pli_sram_tp128x64.sv
@@ -5,6 +5,7 @@
 (* keep_hierarchy *)
 module pli_sram_tp128x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        mbist_en,
   input  logic        func_we,
   input  logic [6:0]  func_waddr,
@@ -27,6 +28,9 @@
   logic [63:0] macro_rdata;
   logic        read_q;
   logic [63:0] rdata_q;
+  logic        write_clk;
+  logic        read_clk;
+  logic        capture_clk;
 
   // select functional or BIST inputs
   assign macro_we    = mbist_en ? bist_we : func_we;
@@ -35,9 +39,24 @@
   assign macro_re    = mbist_en ? bist_re : func_re;
   assign macro_raddr = mbist_en ? bist_raddr : func_raddr;
 
+  // Clock each macro port only for its own access, after the BIST select
+  pli_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (macro_we),
+    .test_enable (scan_en),
+    .gclk        (write_clk)
+  );
+
+  pli_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (macro_re),
+    .test_enable (scan_en),
+    .gclk        (read_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .wclk      (clk),
-    .rclk      (clk),
+    .wclk      (write_clk),
+    .rclk      (read_clk),
     .wen_in    (macro_we),
     .ren_in    (macro_re),
     .waddr_in  (macro_waddr),
@@ -53,10 +72,16 @@
   end
 
   // capture read data straight from the macro pins
-  always_ff @(posedge clk) begin
-    if (read_q) begin
-      rdata_q <= macro_rdata;
-    end
+  // The capture gate hangs on clk beside the read port's, because it opens in the cycle after the read.
+  pli_clock_gate u_capture_gate (
+    .clk         (clk),
+    .enable      (read_q),
+    .test_enable (scan_en),
+    .gclk        (capture_clk)
+  );
+
+  always_ff @(posedge capture_clk) begin
+    rdata_q <= macro_rdata;
   end
 
   assign rdata = rdata_q;

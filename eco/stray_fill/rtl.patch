--- a/rtl/pli_fill_dist.sv
+++ b/rtl/pli_fill_dist.sv
@@ -23,6 +23,20 @@
   output logic         beat_last,
   input  logic [7:0]   lane_credit,
 
+  // block requests that the request port transfers
+  input  logic         breq_taken,
+  input  logic [2:0]   breq_lane,
+  input  logic [1:0]   breq_slot,
+
+  // both ports' events for the lanes, a cycle later
+  output logic         event_request,
+  output logic [2:0]   event_request_lane,
+  output logic [1:0]   event_request_slot,
+  output logic         event_beat,
+  output logic [2:0]   event_beat_lane,
+  output logic [1:0]   event_beat_slot,
+  output logic         event_beat_last,
+
   // beat for a lane that is not built
   output logic         drop
 );
@@ -84,6 +98,27 @@
     end
   end
 
+  // Register the port events for every lane
+  // The lanes count the requests that the fabric holds from these, so a beat is judged against the
+  // requests in force when the port took it, however long it then waits.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      event_request <= 1'b0;
+      event_beat <= 1'b0;
+    end else begin
+      event_request <= breq_taken;
+      event_beat <= take;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    event_request_lane <= breq_lane;
+    event_request_slot <= breq_slot;
+    event_beat_lane <= fill_lane;
+    event_beat_slot <= fill_slot;
+    event_beat_last <= fill_last;
+  end
+
   // beat register
   always_ff @(posedge clk) begin
     if (take) begin
--- a/rtl/pli_lane.sv
+++ b/rtl/pli_lane.sv
@@ -41,6 +41,14 @@
   output logic [47:0] breq_data,
   input  logic breq_credit,
 
+  input  logic fabric_request,
+  input  logic [2:0] fabric_request_lane,
+  input  logic [1:0] fabric_request_slot,
+  input  logic fabric_beat,
+  input  logic [2:0] fabric_beat_lane,
+  input  logic [1:0] fabric_beat_slot,
+  input  logic fabric_beat_last,
+
   input  logic bist_valid,
   input  logic bist_write,
   input  logic [7:0] bist_addr,
@@ -86,6 +94,90 @@
     breq_credit_q <= breq_credit;
   end
 
+  // Count the requests that the fabric holds for each slot
+  // The top registers every transfer of the request port and every take of the fill port, and each
+  // lane keeps the events of its own id. A request counts from the cycle after its transfer until
+  // the take of the fill_last beat of its answer. At a take for this lane the beat's verdict is
+  // whether its slot had a request outstanding then, and it waits for the beat in the fill unit.
+  logic [3:0][4:0] fabric_requests;
+  logic [3:0] fabric_outstanding;
+  logic [3:0] fabric_add;
+  logic [3:0] fabric_done;
+  logic fabric_mine;
+  logic fabric_request_q;
+  logic [2:0] fabric_request_lane_q;
+  logic [1:0] fabric_request_slot_q;
+  logic fabric_beat_q;
+  logic [2:0] fabric_beat_lane_q;
+  logic [1:0] fabric_beat_slot_q;
+  logic fabric_beat_last_q;
+
+  always_ff @(posedge clk) begin
+    fabric_request_q <= fabric_request;
+    fabric_request_lane_q <= fabric_request_lane;
+    fabric_request_slot_q <= fabric_request_slot;
+    fabric_beat_q <= fabric_beat;
+    fabric_beat_lane_q <= fabric_beat_lane;
+    fabric_beat_slot_q <= fabric_beat_slot;
+    fabric_beat_last_q <= fabric_beat_last;
+  end
+
+  assign fabric_mine = fabric_beat_q & (fabric_beat_lane_q == lane_id_q);
+
+  always_comb begin
+    for (int s = 0; s < 4; s++) begin
+      fabric_outstanding[s] = fabric_requests[s] != 5'd0;
+      fabric_add[s] = fabric_request_q & (fabric_request_lane_q == lane_id_q) & (fabric_request_slot_q == 2'(s));
+      fabric_done[s] = fabric_mine & fabric_beat_last_q & (fabric_beat_slot_q == 2'(s)) & fabric_outstanding[s];
+    end
+  end
+
+  // The port events arrive late in the cycle, so they only choose between counts made ahead
+  always_ff @(posedge clk) begin
+    if (!lane_rst_n) begin
+      fabric_requests <= '0;
+    end else begin
+      for (int s = 0; s < 4; s++) begin
+        if (fabric_add[s] && !fabric_done[s]) begin
+          fabric_requests[s] <= fabric_requests[s] + 5'd1;
+        end else if (fabric_done[s] && !fabric_add[s]) begin
+          fabric_requests[s] <= fabric_requests[s] - 5'd1;
+        end
+      end
+    end
+  end
+
+  // A slot holds at most 16 block requests, one word pair each, and one skip request, so no count
+  // wraps. Only known values count, since the event registers start unknown ahead of the reset.
+  // A random start may read as a lane out of reset with any counts, and the lane's reset register
+  // and the top's register ahead of it start at any value, so for the first two edges the lane
+  // may read as in reset and then out of it before the core's reset reaches it. The check waits
+  // until the lane has been in reset at three edges in a row, which only the core's reset gives.
+  // The count and the flag start at 0 in every simulation and feed only the assertion, which
+  // synthesis leaves out, so no register is built for them.
+  logic [1:0] fabric_reset_edges = 2'd0;
+  logic fabric_checks_armed = 1'b0;
+  always @(posedge clk) begin
+    if (!lane_rst_n) begin
+      if (fabric_reset_edges != 2'd3) begin
+        fabric_reset_edges <= fabric_reset_edges + 2'd1;
+      end
+      if (fabric_reset_edges >= 2'd2) begin
+        fabric_checks_armed <= 1'b1;
+      end
+    end else begin
+      fabric_reset_edges <= 2'd0;
+    end
+  end
+
+  for (genvar s = 0; s < 4; s++) begin : g_fabric_check
+    always @(posedge clk) begin
+      if (lane_rst_n && fabric_checks_armed) begin
+        fabric_bound: assert (!(fabric_add[s] === 1'b1 && fabric_done[s] === 1'b0 && fabric_requests[s] === 5'd31));
+      end
+    end
+  end
+
   // decode the slot command
   logic [3:0] slot_start;
   logic [3:0] slot_stop;
@@ -188,6 +280,8 @@
     .slot_start    (slot_start),
     .slot_active   (slot_active),
     .slot_idle     (slot_idle),
+    .verdict_valid (fabric_mine),
+    .verdict_stray (~fabric_outstanding[fabric_beat_slot_q]),
     .fill_word     (fill_word),
     .fill_answered (fill_answered),
     .skip_loaded   (skip_loaded),
--- a/rtl/pli_lane_fill.sv
+++ b/rtl/pli_lane_fill.sv
@@ -19,6 +19,9 @@
   input  logic [3:0] slot_active,
   input  logic [3:0] slot_idle,
 
+  input  logic verdict_valid,
+  input  logic verdict_stray,
+
   output logic [3:0][6:0] fill_word,
   output logic [3:0] fill_answered,
   output logic [3:0] skip_loaded,
@@ -47,11 +50,52 @@
     fill_data_q <= fill_data;
   end
 
+  // Queue the port's verdicts on this lane's beats
+  // A verdict comes a cycle after the port takes its beat, and no later than the beat reaches the
+  // fill port register, so two entries hold every verdict whose beat has not yet arrived.
+  logic [1:0] stray_entry;
+  logic [1:0] stray_held;
+  logic stray_head;
+
+  assign stray_head = stray_held[0] ? stray_entry[0] : verdict_stray;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stray_held <= 2'b00;
+    end else begin
+      unique case ({verdict_valid, fill_valid_q})
+        2'b01: begin
+          stray_entry[0] <= stray_entry[1];
+          stray_held <= {1'b0, stray_held[1]};
+        end
+        2'b10: begin
+          if (!stray_held[0]) begin
+            stray_entry[0] <= verdict_stray;
+            stray_held[0] <= 1'b1;
+          end else begin
+            stray_entry[1] <= verdict_stray;
+            stray_held[1] <= 1'b1;
+          end
+        end
+        2'b11: begin
+          if (stray_held[1]) begin
+            stray_entry[0] <= stray_entry[1];
+            stray_entry[1] <= verdict_stray;
+          end else if (stray_held[0]) begin
+            stray_entry[0] <= verdict_stray;
+          end
+        end
+        default: ;
+      endcase
+    end
+  end
+
   // beat buffer
   logic [FILL_CREDITS-1:0][255:0] beat_data;
   logic [FILL_CREDITS-1:0][1:0] beat_slot;
   logic [FILL_CREDITS-1:0] beat_kind;
   logic [FILL_CREDITS-1:0] beat_last;
+  logic [FILL_CREDITS-1:0] beat_stray;
   logic [1:0] write_pointer;
   logic [1:0] read_pointer;
   logic [2:0] beats;
@@ -61,12 +105,14 @@
   logic [1:0] head_slot;
   logic head_kind;
   logic head_last;
+  logic head_stray;
 
   assign head_valid = (beats != 3'd0);
   assign head_data = beat_data[read_pointer];
   assign head_slot = beat_slot[read_pointer];
   assign head_kind = beat_kind[read_pointer];
   assign head_last = beat_last[read_pointer];
+  assign head_stray = beat_stray[read_pointer];
 
   // clock each beat entry only when a beat lands in it
   logic [FILL_CREDITS-1:0] beat_write;
@@ -87,6 +133,7 @@
       beat_slot[b] <= fill_slot_q;
       beat_kind[b] <= fill_kind_q;
       beat_last[b] <= fill_last_q;
+      beat_stray[b] <= stray_head;
     end
   end
 
@@ -98,8 +145,10 @@
   logic write;
   logic pop;
 
-  assign drop = head_valid & (phase == 2'd0) & slot_idle[head_slot];
-  assign discard = head_valid & (phase == 2'd0) & ~slot_idle[head_slot] & ~slot_active[head_slot];
+  // A beat that the port judged stray is dropped. Any other beat answers a request that its slot
+  // still counts, so it either lands or, in a stopped slot, is discarded.
+  assign drop = head_valid & (phase == 2'd0) & head_stray;
+  assign discard = head_valid & (phase == 2'd0) & ~head_stray & ~slot_active[head_slot];
   assign write = head_valid & ~drop & ~discard;
   assign pop = drop | discard
              | (write & ~head_kind & (phase == 2'd1))
@@ -170,4 +219,37 @@
     end
   end
 
+  // Every beat has its verdict, the queue never overflows, and no beat that the port let through
+  // meets a slot without requests. The lane's reset comes two registers after the core's, so from
+  // an unknown start these registers may read unknown for a few edges: only known values count.
+  // From a random start they may read as a lane out of reset with any contents, and since those
+  // two registers start at any value, the lane may read as in reset and then out of it in the
+  // first two edges, before the core's reset reaches it. The checks wait until the lane has been
+  // in reset at three edges in a row, which only the core's reset gives. The count and the flag
+  // start at 0 in every simulation and feed only the assertions, which synthesis leaves out, so
+  // no register is built for them.
+  logic [1:0] reset_edges = 2'd0;
+  logic checks_armed = 1'b0;
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      if (reset_edges != 2'd3) begin
+        reset_edges <= reset_edges + 2'd1;
+      end
+      if (reset_edges >= 2'd2) begin
+        checks_armed <= 1'b1;
+      end
+    end else begin
+      reset_edges <= 2'd0;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (rst_n && checks_armed) begin
+      verdict_ahead: assert (!(fill_valid_q === 1'b1 && stray_held[0] === 1'b0 && verdict_valid === 1'b0));
+      verdict_room: assert (!(verdict_valid === 1'b1 && fill_valid_q === 1'b0 && stray_held[1] === 1'b1));
+      answer_counted: assert (!(head_valid === 1'b1 && phase === 2'd0 && head_stray === 1'b0
+                                && slot_idle[head_slot] === 1'b1));
+    end
+  end
+
 endmodule
--- a/rtl/rila_pli.sv
+++ b/rtl/rila_pli.sv
@@ -110,6 +110,14 @@
   logic [7:0]   lane_fill_credit;
   logic [7:0]   lane_fill_drop;
 
+  logic         event_request;
+  logic [2:0]   event_request_lane;
+  logic [1:0]   event_request_slot;
+  logic         event_beat;
+  logic [2:0]   event_beat_lane;
+  logic [1:0]   event_beat_slot;
+  logic         event_beat_last;
+
   logic [7:0]   lane_breq_valid;
   logic [383:0] lane_breq_data;
   logic [7:0]   lane_breq_credit;
@@ -158,6 +166,13 @@
         .breq_valid(lane_breq_valid[k]),
         .breq_data(lane_breq_data[48*k +: 48]),
         .breq_credit(lane_breq_credit[k]),
+        .fabric_request(event_request),
+        .fabric_request_lane(event_request_lane),
+        .fabric_request_slot(event_request_slot),
+        .fabric_beat(event_beat),
+        .fabric_beat_lane(event_beat_lane),
+        .fabric_beat_slot(event_beat_slot),
+        .fabric_beat_last(event_beat_last),
         .bist_valid(bist_valid),
         .bist_write(bist_write),
         .bist_addr(bist_addr),
@@ -403,6 +418,16 @@
     .beat_kind(beat_kind),
     .beat_last(beat_last),
     .lane_credit(lane_fill_credit),
+    .breq_taken(breq_valid & breq_ready),
+    .breq_lane(breq_data[2:0]),
+    .breq_slot(breq_data[4:3]),
+    .event_request(event_request),
+    .event_request_lane(event_request_lane),
+    .event_request_slot(event_request_slot),
+    .event_beat(event_beat),
+    .event_beat_lane(event_beat_lane),
+    .event_beat_slot(event_beat_slot),
+    .event_beat_last(event_beat_last),
     .drop(fill_absent_drop)
   );
 

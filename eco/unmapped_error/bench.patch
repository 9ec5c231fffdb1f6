--- a/tb/pli_ring_bfm.sv
+++ b/tb/pli_ring_bfm.sv
@@ -11,7 +11,7 @@
   import pli_bench_pkg::*;
 
   localparam bit [1:0] NONE = 2'd0;
-  localparam bit [1:0] DONE = 2'd1;
+  localparam bit [1:0] ERROR = 2'd3;
 
   // Count ring_clk edges on the falling edge, so that every process reads one value at a rising edge.
   longint ring_cycle = 1;
@@ -40,6 +40,7 @@
   // count frames
   int frames = 0;
   int owned_latency = -1;
+  int last_latency = -1;
   longint answered_at = 0;
 
   initial
@@ -90,37 +91,79 @@
       bench_fail($sformatf("ring_out word %h outside a frame", ring_out));
   end
 
-  // send one frame and wait for it to come back, or for a frame that may vanish, until it is clearly lost
-  task automatic frame(input bit [15:0] header, input bit [15:0] data, input bit now,
-                       output bit [15:0] answer_header, output bit [15:0] answer_data, output bit lost,
-                       output int latency, input bit may_vanish = 1'b0);
-    longint sample;
-    int waited;
-
+  // Serve every burst of frames from one process, so that the simulator that sign-off uses builds the frame logic
+  // and its checks once, rather than once in every task that sends a frame.
+  bit [15:0] send_headers[$];
+  bit [15:0] send_words[$];
+  bit send_now = 1'b0;
+  bit send_may_vanish = 1'b0;
+  bit send_pending = 1'b0;
+  bit [15:0] back_headers[$];
+  bit [15:0] back_words[$];
+  int back_latencies[$];
+  bit back_lost = 1'b0;
+
+  // Send frames back to back and wait for all of them to come back, or for frames that may vanish, until they are
+  // clearly lost. Each frame's header follows the data word of the one before in the next ring_clk cycle.
+  task automatic burst(input bit [15:0] headers[$], input bit [15:0] words[$], input bit now,
+                       output bit [15:0] answer_headers[$], output bit [15:0] answer_words[$], output bit lost,
+                       output int latencies[$], input bit may_vanish = 1'b0);
     if (busy)
       bench_fail("testbench: overlapping ring accesses");
     busy = 1'b1;
-    lost = 1'b0;
-    answer_header = 0;
-    answer_data = 0;
-    latency = -1;
+    send_headers = headers;
+    send_words = words;
+    send_now = now;
+    send_may_vanish = may_vanish;
+    send_pending = 1'b1;
+    wait (!send_pending);
+    answer_headers = back_headers;
+    answer_words = back_words;
+    latencies = back_latencies;
+    lost = back_lost;
+    busy = 1'b0;
+  endtask
+
+  initial
+    forever begin
+      wait (send_pending);
+      serve_burst();
+      send_pending = 1'b0;
+    end
+
+  // drive one burst, collect its answers, and check each answer to this engine
+  task automatic serve_burst();
+    longint samples[$];
+    int waited;
+
+    back_lost = 1'b0;
+    back_headers.delete();
+    back_words.delete();
+    back_latencies.delete();
     got_header.delete();
     got_data.delete();
     got_at.delete();
 
-    // drive the header at once or after the next rising edge
-    if (now) begin
-      ring_in = header;
-      sample = ring_clk ? ring_cycle + 1 : ring_cycle;
+    // drive the first header at once or after the next rising edge
+    if (send_now) begin
+      ring_in = send_headers[0];
+      samples.push_back(ring_clk ? ring_cycle + 1 : ring_cycle);
     end else begin
       @(posedge ring_clk);
-      ring_in <= header;
-      sample = ring_cycle + 1;
+      ring_in <= send_headers[0];
+      samples.push_back(ring_cycle + 1);
+    end
+    foreach (send_headers[i]) begin
+      if (i > 0) begin
+        @(posedge ring_clk);
+        ring_in <= send_headers[i];
+        samples.push_back(samples[0] + 2 * i);
+      end
+      expected++;
+      frames++;
+      @(posedge ring_clk);
+      ring_in <= send_words[i];
     end
-    expected++;
-    frames++;
-    @(posedge ring_clk);
-    ring_in <= data;
     @(posedge ring_clk);
     ring_in <= 16'h0;
 
@@ -128,55 +171,103 @@
     forever begin
       @(negedge ring_clk);
       if (!ring_rst_n) begin
-        lost = 1'b1;
+        back_lost = 1'b1;
         break;
       end
-      if (got_data.size() != 0)
+      if (got_data.size() >= send_headers.size())
         break;
       waited++;
       if (waited > 12) begin
-        if (!may_vanish)
-          bench_fail($sformatf("ring frame %h %h did not come back", header, data));
+        if (!send_may_vanish)
+          bench_fail($sformatf("%0d of %0d ring frames from %h %h did not come back",
+                               send_headers.size() - got_data.size(), send_headers.size(), send_headers[0],
+                               send_words[0]));
         expected = 0;
-        lost = 1'b1;
+        back_lost = 1'b1;
         break;
       end
     end
-    header_core_low = low_at.exists(sample) && low_at[sample];
-    header_low_edges = low_edges_at.exists(sample) ? low_edges_at[sample] : 0;
-    header_high_edges = high_edges_at.exists(sample) ? high_edges_at[sample] : 0;
-    if (!lost) begin
-      answer_header = got_header[0];
-      answer_data = got_data[0];
-      latency = int'(got_at[0] - sample);
-      answered_at = cycle;
+    header_core_low = low_at.exists(samples[0]) && low_at[samples[0]];
+    header_low_edges = low_edges_at.exists(samples[0]) ? low_edges_at[samples[0]] : 0;
+    header_high_edges = high_edges_at.exists(samples[0]) ? high_edges_at[samples[0]] : 0;
+    if (back_lost)
+      return;
+    back_headers = got_header;
+    back_words = got_data;
+    foreach (got_at[i]) begin
+      back_latencies.push_back(int'(got_at[i] - samples[i]));
+      if (send_headers[i][13:8] == 0)
+        check_answer(send_headers[i][14], send_headers[i][7:0], send_words[i], got_header[i], got_data[i],
+                     back_latencies[i]);
     end
-    busy = 1'b0;
+    answered_at = cycle;
   endtask
 
-  // access this engine's registers and check the answer's form
-  task automatic access(input bit write, input bit [7:0] address, input bit [15:0] data, input bit now,
-                        output bit [1:0] status, output bit [15:0] value, output bit lost);
-    bit [15:0] header;
-    int latency;
+  // send one frame and wait for it to come back
+  task automatic frame(input bit [15:0] header, input bit [15:0] data, input bit now,
+                       output bit [15:0] answer_header, output bit [15:0] answer_data, output bit lost,
+                       output int latency, input bit may_vanish = 1'b0);
+    bit [15:0] answer_headers[$];
+    bit [15:0] answer_words[$];
+    int latencies[$];
+
+    burst('{header}, '{data}, now, answer_headers, answer_words, lost, latencies, may_vanish);
+    answer_header = lost ? 16'h0 : answer_headers[0];
+    answer_data = lost ? 16'h0 : answer_words[0];
+    latency = lost ? -1 : latencies[0];
+  endtask
+
+  // check the form of an answer to this engine, and the answer itself wherever the register map gives it at once
+  function automatic void check_answer(bit write, bit [7:0] address, bit [15:0] data, bit [15:0] header,
+                                       bit [15:0] value, int latency);
+    bit [1:0] status = header[9:8];
+    bit [1:0] fixed_status;
+    bit [15:0] fixed_value;
 
-    frame(ring_header(write, 0, NONE, address), data, now, header, value, lost, latency);
-    status = NONE;
-    if (lost)
-      return;
-    status = header[9:8];
     if (header[15] != 1'b1 || header[14] != write || header[13:10] != 0 || header[7:0] != address)
       bench_fail($sformatf("answer header %h to a %s of address %h", header, write ? "write" : "read", address));
     if (status == NONE)
       bench_fail($sformatf("frame for this engine, address %h, came back unanswered", address));
     if (write && value != data)
       bench_fail($sformatf("write of %h to address %h came back with data %h", data, address, value));
-    if (!write && address == 8'h00 && (status != DONE || value != 16'h504C))
-      bench_fail($sformatf("ID read answered status %0d data %h", status, value));
+    if (!write && status == ERROR && value != data)
+      bench_fail($sformatf("read of address %h answered Error but replaced its data word %h by %h", address, data,
+                           value));
+    if (ring_answer_at_once(write, address, data, 1'b0, fixed_status, fixed_value)
+        && (status != fixed_status || value != fixed_value))
+      bench_fail($sformatf("%s of address %h answered status %0d with data %h, the register map gives status %0d with data %h",
+                           write ? "write" : "read", address, status, value, fixed_status, fixed_value));
     if (latency > 4)
       bench_fail($sformatf("answer to address %h after %0d ring_clk cycles", address, latency));
     if (owned_latency < 0)
       owned_latency = latency;
+    last_latency = latency;
+  endfunction
+
+  // access this engine's registers, whose answers the serving process checks
+  task automatic access(input bit write, input bit [7:0] address, input bit [15:0] data, input bit now,
+                        output bit [1:0] status, output bit [15:0] value, output bit lost);
+    bit [15:0] header;
+    int latency;
+
+    frame(ring_header(write, 0, NONE, address), data, now, header, value, lost, latency);
+    status = lost ? NONE : header[9:8];
+  endtask
+
+  // access this engine's registers with frames back to back
+  task automatic access_burst(input bit writes[$], input bit [7:0] addresses[$], input bit [15:0] words[$],
+                              input bit now, output bit [1:0] statuses[$], output bit [15:0] values[$],
+                              output bit lost);
+    bit [15:0] headers[$];
+    bit [15:0] answer_headers[$];
+    int latencies[$];
+
+    foreach (addresses[i])
+      headers.push_back(ring_header(writes[i], 0, NONE, addresses[i]));
+    burst(headers, words, now, answer_headers, values, lost, latencies);
+    statuses.delete();
+    foreach (answer_headers[i])
+      statuses.push_back(answer_headers[i][9:8]);
   endtask
 
 endmodule
--- a/tb/rila_pli_tb.sv
+++ b/tb/rila_pli_tb.sv
@@ -30,6 +30,9 @@
   // The ring node takes its first header at the third ring_clk edge after ring_rst_n rises.
   localparam int RING_FIRST_EDGE = 3;
 
+  // Send reads with a data word of their own, which an Error answer passes unchanged.
+  localparam bit [15:0] READ_WORD = 16'hD00D;
+
   // Judge outputs for X and Z from this many edges after each reset rises.
   localparam int KNOWN_AFTER_EDGES = 3;
 
@@ -372,7 +375,11 @@
 
   // access registers over the ring
 
-  // resend on Retry, and on Error while the ring node may still see a core reset
+  // whether the Error of the last core access may be repeated
+  bit error_may_repeat = 1'b0;
+
+  // Resend on Retry, and on Error for a core register whose header arrived while the ring node may still have seen
+  // a core reset. An Error for an address that names no register is final.
   task automatic ring_access(bit write, bit [7:0] address, bit [15:0] data, output bit [15:0] value,
                              output bit [1:0] status);
     bit lost;
@@ -383,7 +390,7 @@
         status = NONE;
         return;
       end
-      if (status == DONE || (status == ERROR && !rst_n))
+      if (status == DONE || (status == ERROR && (ring_error_final(address) || !rst_n || !error_may_repeat)))
         return;
       count++;
       if (count > 300) begin
@@ -396,7 +403,7 @@
 
   task automatic read_register(bit [7:0] address, output bit [15:0] value);
     bit [1:0] status;
-    ring_access(1'b0, address, 16'h0, value, status);
+    ring_access(1'b0, address, READ_WORD, value, status);
     if (status != DONE)
       bench_fail($sformatf("read of register %h ended with status %0d", address, status));
   endtask
@@ -454,16 +461,19 @@
       progress($sformatf("%s: QUERIES_DONE %0d, host count %0d to %0d during the read", what, value, low, high));
   endtask
 
-  // send one frame, which must come back with Error when its header arrives well inside a core reset
+  // Send one frame, which must come back with Error when its header arrives well inside a core reset. The ring
+  // model judges the answers to ID and to addresses that name no register.
   task automatic core_access(bit write, bit [7:0] address, bit [15:0] data, output bit [1:0] status,
                              output bit [15:0] value, output bit lost);
     bit must_error;
     bit may_error;
+    error_may_repeat = 1'b0;
     u_ring.access(write, address, data, 1'b0, status, value, lost);
-    if (lost || address == REG_ID)
+    if (lost || !ring_core(address))
       return;
     must_error = u_ring.header_core_low && u_ring.header_low_edges >= ERROR_FROM_EDGE;
     may_error = u_ring.header_core_low || u_ring.header_high_edges <= ERROR_UNTIL_EDGE;
+    error_may_repeat = may_error;
     if (must_error && status != ERROR)
       bench_fail($sformatf("%s of register %h whose header arrived at ring_clk edge %0d after rst_n fell answered status %0d, not Error",
                            write ? "write" : "read", address, u_ring.header_low_edges, status));
@@ -472,6 +482,30 @@
                            write ? "write" : "read", address, u_ring.header_high_edges));
   endtask
 
+  // Expect an access to an address that names no register to answer Error at once, as soon as an ID read is
+  // answered, with its data word unchanged.
+  int unmapped_accesses = 0;
+
+  task automatic expect_unmapped(bit write, bit [7:0] address, bit [15:0] data, string what);
+    bit [1:0] status;
+    bit [15:0] value;
+    bit lost;
+
+    unmapped_accesses++;
+    u_ring.access(write, address, data, 1'b0, status, value, lost);
+    if (lost || status != ERROR || value != data)
+      bench_fail($sformatf("%s: %s of address %h with data word %h answered status %0d with data %h, not Error with the word unchanged",
+                           what, write ? "write" : "read", address, data, status, value));
+    else if (u_ring.last_latency != u_ring.owned_latency)
+      bench_fail($sformatf("%s: %s of address %h answered after %0d ring_clk cycles, an ID read after %0d", what,
+                           write ? "write" : "read", address, u_ring.last_latency, u_ring.owned_latency));
+  endtask
+
+  task automatic wait_ring_cycles(int count);
+    repeat (count)
+      @(negedge ring_clk);
+  endtask
+
   // wait for the ring node's first edge after ring_rst_n rose, called at the falling edge where it rose
   task automatic wait_ring_first_edge();
     repeat (RING_FIRST_EDGE - 1)
@@ -1514,7 +1548,7 @@
     bit lost;
     int latency;
 
-    progress("ring forwarding and unused addresses");
+    progress("ring forwarding and addresses that name no register");
     for (int hop = 1; hop < 16; hop += 7) begin
       u_ring.frame(ring_header(1'b0, hop, NONE, REG_ID), 16'hA5C3, 1'b0, header, data, lost, latency);
       if (lost || header != ring_header(1'b0, hop - 1, NONE, REG_ID) || data != 16'hA5C3 || latency != 1)
@@ -1527,10 +1561,10 @@
     if (lost || header != ring_header(1'b0, 0, ERROR, REG_STATUS) || data != 16'h1234)
       bench_fail($sformatf("answered read came back as %h %h", header, data));
     expect_queries_done("before any query");
-    expect_register(8'h08, 16'hFFFF, 16'h0, "unused address 08");
-    expect_register(8'h80, 16'hFFFF, 16'h0, "unused address 80");
-    expect_register(8'hFF, 16'hFFFF, 16'h0, "unused address FF");
-    write_register(8'h40, 16'hFFFF);
+    expect_unmapped(1'b0, 8'h08, 16'h5A08, "review");
+    expect_unmapped(1'b0, 8'h80, 16'hA580, "review");
+    expect_unmapped(1'b0, 8'hFF, 16'h0000, "review");
+    expect_unmapped(1'b1, 8'h40, 16'hFFFF, "review");
     expect_register(REG_LANES, 16'hFFFF, 16'(lanes), "LANES");
     write_register(REG_CONTROL, 16'h0001);
     wait_cycles(200);
@@ -1737,6 +1771,448 @@
     write_register(REG_CONTROL, 16'h0002);
   endtask
 
+  // Accesses to addresses that name no register. Each answers Error at once with its data word unchanged, starts
+  // no handshake and changes no register, while ID, the core registers and frames for other engines answer as before.
+  // Where a case needs every earlier access to have ended, it first waits HANDSHAKE_PAUSE ring_clk cycles, which is
+  // several times the length of a handshake, because the ring gives the host no sign of its end.
+  localparam int HANDSHAKE_PAUSE = 20;
+
+  bit [7:0] unmapped_samples[$] = '{8'h08, 8'h0F, 8'h10, 8'h7F, 8'h80, 8'hFF};
+  bit [15:0] unmapped_words[$] = '{16'hFFFF, 16'h8001, 16'h7FFE, 16'h0000};
+
+  // Keep the accesses of a case in lists and send them from one loop, because the simulator that sign-off uses
+  // copies a task's body into every place that calls it.
+  bit list_writes[$];
+  bit [7:0] list_addresses[$];
+  bit [15:0] list_words[$];
+
+  task automatic clear_list();
+    list_writes.delete();
+    list_addresses.delete();
+    list_words.delete();
+  endtask
+
+  function automatic void add_access(bit write, bit [7:0] address, bit [15:0] word);
+    list_writes.push_back(write);
+    list_addresses.push_back(address);
+    list_words.push_back(word);
+  endfunction
+
+  // send the listed accesses one at a time, after a pause where one is asked for
+  task automatic expect_unmapped_list(string what, int pause = 0);
+    foreach (list_addresses[i]) begin
+      wait_ring_cycles(pause);
+      expect_unmapped(list_writes[i], list_addresses[i], list_words[i], what);
+    end
+  endtask
+
+  bit [7:0] core_registers[$] = '{REG_STATUS, REG_BIST_FAIL0, REG_BIST_FAIL1, REG_FILL_DROPS, REG_LANES,
+                                  REG_QUERIES_DONE};
+  string core_names[$] = '{"STATUS", "BIST_FAIL0", "BIST_FAIL1", "FILL_DROPS", "LANES", "QUERIES_DONE"};
+
+  // read a core register, whose first frame must start the access
+  task automatic read_core_register(bit [7:0] address, output bit [15:0] value, input string what);
+    bit [1:0] status;
+    bit lost;
+
+    core_access(1'b0, address, READ_WORD, status, value, lost);
+    if (lost || status != RETRY)
+      bench_fail($sformatf("%s: first read frame of register %h answered status %0d, not Retry", what, address, status));
+    read_register(address, value);
+  endtask
+
+  task automatic unmapped_neighbours();
+    bit [7:0] addresses[$] = '{8'h00, 8'h02, 8'h07, 8'h08, 8'h0F, 8'h10, 8'h7F, 8'h80, 8'hFF};
+    bit [15:0] expected[$];
+    bit [15:0] headers[$];
+    bit [15:0] passed[$];
+    bit [15:0] header;
+    bit [15:0] value;
+    bit [15:0] word;
+    bit [1:0] status;
+    bit lost;
+    int latency;
+
+    progress("ID, the core registers and frames for other engines, beside the unmapped addresses");
+
+    // answer ID at once
+    u_ring.access(1'b0, REG_ID, 16'h1234, 1'b0, status, value, lost);
+    if (lost || status != DONE || value != 16'h504C)
+      bench_fail($sformatf("neighbours: ID read answered status %0d with data %h", status, value));
+    u_ring.access(1'b1, REG_ID, 16'h1234, 1'b0, status, value, lost);
+    if (lost || status != DONE || value != 16'h1234)
+      bench_fail($sformatf("neighbours: ID write answered status %0d with data %h", status, value));
+
+    // take each core register through its handshake
+    write_register(REG_CONTROL, 16'h0002);
+    wait_cycles(40);
+    expected = '{16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'(lanes), done_count.count};
+    foreach (core_registers[i]) begin
+      read_core_register(core_registers[i], value, "neighbours");
+      if (core_registers[i] == REG_STATUS)
+        value &= 16'h01F7;
+      if (value != expected[i])
+        bench_fail($sformatf("neighbours: %s reads %h, expected %h", core_names[i], value, expected[i]));
+    end
+
+    // Pass frames for other engines, and frames already answered, unchanged but for the hop count. Kinds 0 to 5 go
+    // to other engines at hop 1, 8 and 15, and kinds 6 to 17 carry status 1 to 3 at hop 0 and 3, each read and write.
+    foreach (addresses[i])
+      for (int kind = 0; kind < 18; kind++) begin
+        if (kind < 6)
+          header = ring_header(1'(kind), 1 + 7 * (kind >> 1), NONE, addresses[i]);
+        else
+          header = ring_header(1'(kind), 3 * ((kind >> 1) % 2), 2'(1 + (kind - 6) / 4), addresses[i]);
+        headers.push_back(header);
+        passed.push_back(header[13:10] == 0 || header[9:8] != NONE ? header : header - 16'h0400);
+      end
+    foreach (headers[i]) begin
+      word = {headers[i][7:0], ~headers[i][7:0]} ^ 16'(i);
+      u_ring.frame(headers[i], word, 1'b0, header, value, lost, latency);
+      if (lost || header != passed[i] || value != word || latency != 1)
+        bench_fail($sformatf("%s: frame %h %h came back as %h %h after %0d cycles, expected %h %h after 1",
+                             headers[i][9:8] == NONE ? "frame for another engine" : "answered frame", headers[i], word,
+                             header, value, latency, passed[i], word));
+    end
+  endtask
+
+  task automatic unmapped_spread();
+    progress("reads and writes of addresses that name no register, spread over the range");
+    clear_list();
+    foreach (unmapped_samples[i])
+      foreach (unmapped_words[j]) begin
+        add_access(1'b0, unmapped_samples[i], unmapped_words[j]);
+        add_access(1'b1, unmapped_samples[i], unmapped_words[j]);
+      end
+    for (int address = 8'h08; address <= 8'hFF; address++)
+      add_access(1'b0, 8'(address), {~8'(address), 8'(address)});
+    expect_unmapped_list("spread");
+  endtask
+
+  // Read every core register and compare with what the bench knows of it. QUERIES_DONE is compared with the
+  // host's count.
+  task automatic expect_registers_kept(bit [15:0] drops, string what);
+    bit [15:0] expected[$];
+    bit [15:0] value;
+    bit [15:0] low;
+    bit [15:0] high;
+
+    expected = '{16'h0000, 16'h0000, 16'h0000, drops, 16'(lanes), done_count.count};
+    foreach (core_registers[i]) begin
+      if (core_registers[i] == REG_QUERIES_DONE) begin
+        read_queries_done(value, low, high);
+        if (low != high)
+          bench_fail($sformatf("testbench: %s: the host's count moved during the read", what));
+      end else
+        read_register(core_registers[i], value);
+      if (core_registers[i] == REG_STATUS)
+        value &= 16'h01F7;
+      if (value != expected[i])
+        bench_fail($sformatf("%s: %s reads %h, expected %h", what, core_names[i], value, expected[i]));
+    end
+  endtask
+
+  // Write every unmapped address back to back, then each of the samples and the aliases of CONTROL under a decode
+  // of fewer address bits alone, after a pause that lets any handshake end.
+  task automatic unmapped_write_sweep(bit [15:0] paced_word, string what);
+    bit [15:0] words[$] = '{16'hFFFF, 16'h0003, 16'h0002, 16'h0001};
+    bit [7:0] aliases[$] = '{8'h09, 8'h11, 8'h21, 8'h41, 8'h81};
+
+    clear_list();
+    for (int address = 8'h08; address <= 8'hFF; address++)
+      add_access(1'b1, 8'(address), words[address % 4]);
+    expect_unmapped_list(what);
+    clear_list();
+    foreach (aliases[i])
+      add_access(1'b1, aliases[i], paced_word);
+    foreach (unmapped_samples[i])
+      add_access(1'b1, unmapped_samples[i], paced_word);
+    expect_unmapped_list(what, HANDSHAKE_PAUSE);
+  endtask
+
+  // Write every unmapped address in func and then in the mbist mode, where CONTROL bit 0 would start the BIST.
+  task automatic unmapped_writes();
+    bit mbist_modes[$] = '{1'b0, 1'b1};
+    bit [15:0] drops[$] = '{16'd3, 16'd0};
+    bit [15:0] paced_words[$] = '{16'hFFFF, 16'h0001};
+    pli_list lists[MAX_LANES];
+    pli_query query;
+
+    // give FILL_DROPS and QUERIES_DONE counts of their own
+    progress("writes to every address that names no register, beside counts in FILL_DROPS and QUERIES_DONE");
+    write_register(REG_CONTROL, 16'h0002);
+    wait_cycles(40);
+    inject_drops(3, 5);
+    empty_lists(lists);
+    for (int i = 0; i < 5; i++)
+      send_query(i % SLOTS, 1'b0, 8'h00, lists, query);
+    wait_idle(2000, "empty-mask queries ahead of the writes");
+    wait_cycles(20);
+
+    foreach (mbist_modes[i]) begin
+      if (mbist_modes[i]) begin
+        progress("writes to every address that names no register, in the mbist mode");
+        @(negedge clk);
+        rst_n = 1'b0;
+        wait_cycles(RESET_CYCLES);
+        mbist_en = 1'b1;
+        @(negedge clk);
+        rst_n = 1'b1;
+        wait_cycles(4);
+      end
+      expect_registers_kept(drops[i], "before the writes");
+      unmapped_write_sweep(paced_words[i], mbist_modes[i] ? "write sweep in mbist" : "write sweep");
+      wait_cycles(100);
+      expect_registers_kept(drops[i], mbist_modes[i]
+                            ? "writes to every unmapped address in mbist changed a register"
+                            : "writes to every unmapped address changed a register");
+    end
+
+    // return to func
+    @(negedge clk);
+    rst_n = 1'b0;
+    wait_cycles(RESET_CYCLES);
+    mbist_en = 1'b0;
+    @(negedge clk);
+    rst_n = 1'b1;
+    wait_cycles(4);
+  endtask
+
+  // Send a write of CONTROL right behind each unmapped access. A handshake started by the access would leave the
+  // write Retry, as one started by a core read does.
+  task automatic unmapped_no_handshake();
+    bit [1:0] statuses[$];
+    bit [15:0] values[$];
+    bit [15:0] value;
+    bit lost;
+
+    progress("a write of CONTROL right behind each unmapped access, with no access in progress");
+    clear_list();
+    add_access(1'b0, REG_STATUS, READ_WORD);
+    foreach (unmapped_samples[i]) begin
+      add_access(1'b0, unmapped_samples[i], unmapped_words[i % 3]);
+      add_access(1'b1, unmapped_samples[i], unmapped_words[i % 3]);
+    end
+    foreach (list_addresses[i]) begin
+      wait_ring_cycles(HANDSHAKE_PAUSE);
+      u_ring.access_burst('{list_writes[i], 1'b1}, '{list_addresses[i], REG_CONTROL}, '{list_words[i], 16'h0000},
+                          1'b0, statuses, values, lost);
+      if (i == 0) begin
+        if (lost || statuses[0] != RETRY || statuses[1] != RETRY)
+          bench_fail($sformatf("testbench: a write of CONTROL right behind a read of STATUS answered status %0d, so a handshake cannot be seen",
+                               lost ? NONE : statuses[1]));
+        read_register(REG_STATUS, value);
+      end else if (lost || statuses[0] != ERROR || values[0] != list_words[i])
+        bench_fail($sformatf("no handshake: %s of address %h answered status %0d with data %h",
+                             list_writes[i] ? "write" : "read", list_addresses[i], lost ? NONE : statuses[0],
+                             lost ? 16'h0 : values[0]));
+      else if (statuses[1] != DONE)
+        bench_fail($sformatf("no handshake: write of CONTROL right behind a %s of address %h answered status %0d, not Done",
+                             list_writes[i] ? "write" : "read", list_addresses[i], statuses[1]));
+    end
+  endtask
+
+  // Start a read of FILL_DROPS, send unmapped accesses while its handshake runs (round 0) or while its data waits
+  // (round 1), and count more dropped beats before the read is repeated. The repeat must answer Done at once with
+  // the count from before those beats.
+  task automatic unmapped_beside_read();
+    bit [15:0] words[$] = '{READ_WORD, 16'hC308, 16'h3C80, 16'h5AFF};
+    bit rounds[$] = '{1'b0, 1'b1};
+    bit [1:0] statuses[$];
+    bit [15:0] values[$];
+    bit [15:0] at_start;
+    bit [15:0] value;
+    bit [1:0] status;
+    bit lost;
+
+    progress("unmapped accesses while a read of FILL_DROPS is in progress");
+    write_register(REG_CONTROL, 16'h0002);
+    wait_cycles(40);
+    inject_drops(2, 5);
+    foreach (rounds[round]) begin
+      read_register(REG_FILL_DROPS, at_start);
+      wait_ring_cycles(HANDSHAKE_PAUSE);
+
+      // start the read, in round 0 with unmapped accesses right behind it
+      clear_list();
+      add_access(1'b0, REG_FILL_DROPS, READ_WORD);
+      if (round == 0) begin
+        add_access(1'b0, 8'h08, words[1]);
+        add_access(1'b1, 8'h80, words[2]);
+        add_access(1'b0, 8'hFF, words[3]);
+      end
+      u_ring.access_burst(list_writes, list_addresses, list_words, 1'b0, statuses, values, lost);
+      if (lost || statuses[0] != RETRY)
+        bench_fail($sformatf("beside a read: first read frame of FILL_DROPS answered status %0d, not Retry",
+                             lost ? NONE : statuses[0]));
+      for (int i = 1; i < statuses.size(); i++)
+        if (statuses[i] != ERROR || values[i] != words[i])
+          bench_fail($sformatf("beside a read in its handshake: frame %0d answered status %0d with data %h, not Error with %h",
+                               i, statuses[i], values[i], words[i]));
+
+      // count more beats once the core has taken the access, and in round 1 send unmapped accesses while the data
+      // waits
+      wait_ring_cycles(HANDSHAKE_PAUSE);
+      inject_drops(3, 5);
+      clear_list();
+      if (round == 1) begin
+        add_access(1'b0, 8'h10, 16'h1010);
+        add_access(1'b1, 8'h7F, 16'h7F7F);
+        add_access(1'b0, 8'hFF, 16'hFFFF);
+      end
+      expect_unmapped_list("beside a read whose data waits");
+
+      // repeat the read
+      core_access(1'b0, REG_FILL_DROPS, READ_WORD, status, value, lost);
+      if (lost || status != DONE || value != at_start)
+        bench_fail($sformatf("beside a read, round %0d: the repeated read of FILL_DROPS answered status %0d with %0d, not Done with %0d, the count when it started",
+                             round, status, value, at_start));
+      read_register(REG_FILL_DROPS, value);
+      if (value != at_start + 16'd3)
+        bench_fail($sformatf("beside a read, round %0d: FILL_DROPS reads %0d, expected %0d", round, value,
+                             at_start + 16'd3));
+    end
+  endtask
+
+  // Send an unmapped access in the frame right after the Done of a read of LANES, back to back (kinds 0 and 1) or
+  // in the next frame (kinds 2 and 3).
+  task automatic unmapped_after_done();
+    bit kinds[$] = '{1'b0, 1'b1, 1'b0, 1'b1};
+    bit [1:0] statuses[$];
+    bit [15:0] values[$];
+    bit [15:0] value;
+    bit [15:0] word;
+    bit [1:0] status;
+    bit lost;
+
+    progress("an unmapped access in the frame right after a read's Done");
+    foreach (kinds[kind]) begin
+      word = 16'hB000 | 16'(kind);
+      core_access(1'b0, REG_LANES, READ_WORD, status, value, lost);
+      wait_ring_cycles(HANDSHAKE_PAUSE);
+      clear_list();
+      add_access(1'b0, REG_LANES, READ_WORD);
+      if (kind < 2)
+        add_access(kinds[kind], unmapped_samples[kind], word);
+      u_ring.access_burst(list_writes, list_addresses, list_words, 1'b0, statuses, values, lost);
+      if (lost || statuses[0] != DONE || values[0] != 16'(lanes))
+        bench_fail($sformatf("after a read's Done: repeated read of LANES answered status %0d with %h",
+                             lost ? NONE : statuses[0], lost ? 16'h0 : values[0]));
+      else if (kind < 2 && (statuses[1] != ERROR || values[1] != word))
+        bench_fail($sformatf("after a read's Done: %s of address %h in the next frame answered status %0d with data %h, not Error with %h",
+                             kinds[kind] ? "write" : "read", unmapped_samples[kind], statuses[1], values[1], word));
+      if (kind >= 2) begin
+        clear_list();
+        add_access(kinds[kind], unmapped_samples[kind + 2], word);
+        expect_unmapped_list("after a read's Done");
+      end
+    end
+  endtask
+
+  // Send frames back to back, from before rst_n falls until well after it rises, or from the first edge after
+  // ring_rst_n rises. Every frame but an ID read must answer Error with its word unchanged.
+  task automatic unmapped_train(int frames, bit now, string what);
+    bit [1:0] statuses[$];
+    bit [15:0] values[$];
+    bit lost;
+
+    clear_list();
+    for (int i = 0; i < frames; i++)
+      add_access(1'(i % 3 == 1), i % 4 == 3 ? REG_ID : unmapped_samples[i % 6], 16'hE000 | 16'(i));
+    u_ring.access_burst(list_writes, list_addresses, list_words, now, statuses, values, lost);
+    if (lost)
+      bench_fail($sformatf("%s: unmapped accesses lost", what));
+    foreach (statuses[i])
+      if (list_addresses[i] != REG_ID && (statuses[i] != ERROR || values[i] != list_words[i]))
+        bench_fail($sformatf("%s: frame %0d, %s of address %h, answered status %0d with data %h, not Error with %h", what,
+                             i, list_writes[i] ? "write" : "read", list_addresses[i], statuses[i], values[i],
+                             list_words[i]));
+  endtask
+
+  task automatic unmapped_in_reset();
+    int offsets[$] = '{0, 1, 2, 3, 4, 5};
+    bit both_resets[$] = '{1'b0, 1'b1};
+    bit [15:0] value;
+    bit [1:0] status;
+    bit lost;
+
+    // hold rst_n low
+    progress("unmapped accesses with the core in reset");
+    @(negedge clk);
+    rst_n = 1'b0;
+    wait_cycles(20);
+    clear_list();
+    foreach (unmapped_samples[i]) begin
+      add_access(1'b0, unmapped_samples[i], unmapped_words[i % 4]);
+      add_access(1'b1, unmapped_samples[i], unmapped_words[(i + 1) % 4]);
+    end
+    expect_unmapped_list("core in reset");
+    core_access(1'b0, REG_STATUS, READ_WORD, status, value, lost);
+    u_ring.access(1'b0, REG_ID, 16'h0, 1'b0, status, value, lost);
+    @(negedge clk);
+    rst_n = 1'b1;
+    wait_cycles(4);
+
+    // pulse rst_n at several phases against ring_clk, inside a train of frames
+    progress("unmapped accesses while the core enters and leaves reset");
+    foreach (offsets[i]) begin
+      wait_ring_cycles(HANDSHAKE_PAUSE);
+      fork
+        unmapped_train(16, 1'b0, "leaving a core reset");
+        begin
+          wait_cycles(6 + offsets[i]);
+          core_reset(RESET_CYCLES);
+        end
+      join
+    end
+
+    // send unmapped accesses from the ring node's first edge after a ring reset, alone and with the core in reset
+    progress("unmapped accesses from the first edge after a ring reset");
+    foreach (both_resets[i]) begin
+      wait_ring_cycles(HANDSHAKE_PAUSE);
+      fork
+        if (both_resets[i])
+          core_reset(RESET_CYCLES);
+        begin
+          ring_reset(RING_RESET_CYCLES);
+          wait_ring_first_edge();
+          unmapped_train(4, 1'b1, "leaving a ring reset");
+        end
+      join
+    end
+    wait_cycles(40);
+    expect_unmapped(1'b0, 8'h08, 16'h0808, "after the resets");
+  endtask
+
+  // Run the cases in a process of their own, which the test starts and waits for. The simulator that sign-off uses
+  // takes far longer to build one large process than two smaller ones.
+  bit unmapped_start = 1'b0;
+  bit unmapped_over = 1'b0;
+
+  initial begin
+    wait (unmapped_start);
+    set_pacing(0, 4, 0, 100, 0, 100);
+    unmapped_neighbours();
+    unmapped_spread();
+    unmapped_writes();
+    unmapped_no_handshake();
+    unmapped_beside_read();
+    unmapped_after_done();
+    unmapped_in_reset();
+    progress($sformatf("%0d single accesses to unmapped addresses", unmapped_accesses));
+    unmapped_over = 1'b1;
+  end
+
+  task automatic run_unmapped_cases();
+    unmapped_start = 1'b1;
+    wait (unmapped_over);
+  endtask
+
+  task automatic test_unmapped_error();
+    start_engine(1'b0);
+    run_unmapped_cases();
+  endtask
+
   task automatic test_review();
     start_engine(1'b0);
     set_pacing(0, 8, 5, 90, 1, 85);
@@ -1755,6 +2231,7 @@
     review_union_rates();
     review_request_order();
     review_result_order();
+    run_unmapped_cases();
   endtask
 
   // Treat clock edges closer than this, in ns, as one instant, since the simulators keep time at different precisions.
@@ -1861,11 +2338,11 @@
       expect_queries_done($sformatf("phase %0d, idle", phase));
     end
 
-    // read unused addresses while the count is not 0
-    expect_register(8'h08, 16'hFFFF, 16'h0, "unused address 08 beside a count");
-    expect_register(8'h0F, 16'hFFFF, 16'h0, "unused address 0F beside a count");
-    expect_register(8'h87, 16'hFFFF, 16'h0, "unused address 87 beside a count");
-    expect_register(8'hFF, 16'hFFFF, 16'h0, "unused address FF beside a count");
+    // read addresses that name no register while the count is not 0
+    expect_unmapped(1'b0, 8'h08, 16'h0000, "beside a count");
+    expect_unmapped(1'b0, 8'h0F, 16'hF00F, "beside a count");
+    expect_unmapped(1'b0, 8'h87, 16'h8787, "beside a count");
+    expect_unmapped(1'b0, 8'hFF, 16'hFFFF, "beside a count");
 
     // write the register, which must leave the count alone
     progress("write to QUERIES_DONE");
@@ -1964,6 +2441,7 @@
       "review": watchdog_cycles = 200000;
       "queries_done": watchdog_cycles = 150000;
       "queries_wrap": watchdog_cycles = 1500000;
+      "unmapped_error": watchdog_cycles = 100000;
       default: watchdog_cycles = 1000;
     endcase
     test_name = name;
@@ -1979,6 +2457,7 @@
       "review": test_review();
       "queries_done": test_queries_done();
       "queries_wrap": test_queries_wrap();
+      "unmapped_error": test_unmapped_error();
       default: bench_fail($sformatf("unknown test %s", name));
     endcase
 
--- a/tb/rila_pli_lanes6_tb.sv
+++ b/tb/rila_pli_lanes6_tb.sv
@@ -16,6 +16,9 @@
   localparam bit [7:0] REG_FILL_DROPS = 8'h05;
   localparam bit [7:0] REG_LANES = 8'h06;
 
+  // A core-register header up to this ring_clk edge after rst_n rises may still see the core in reset.
+  localparam int ERROR_UNTIL_EDGE = 8;
+
   // drive clocks, resets and mode pins
   real period_ns = 0.8888;
   logic clk = 1'b0;
@@ -193,7 +196,8 @@
     end
   endtask
 
-  // read a register, resending on Retry and on Error while the core's reset still crosses into the ring node
+  // Read a register, resending on Retry, and on Error for a core register while the core's reset still crosses into
+  // the ring node. An Error for an address that names no register is final.
   task automatic expect_register(bit [7:0] address, bit [15:0] expected, string what);
     bit [1:0] status;
     bit [15:0] value;
@@ -202,7 +206,9 @@
     do begin
       u_ring.access(1'b0, address, 16'h0, 1'b0, status, value, lost);
       tries++;
-    end while ((status == RETRY || status == ERROR) && tries < 300);
+    end while ((status == RETRY
+                || (status == ERROR && ring_core(address) && u_ring.header_high_edges <= ERROR_UNTIL_EDGE))
+               && tries < 300);
     if (lost || status != DONE)
       bench_fail($sformatf("%s: read of register %h ended with status %0d", what, address, status));
     else if (value != expected)
@@ -222,6 +228,18 @@
       bench_fail($sformatf("write of register %h ended with status %0d", address, status));
   endtask
 
+  // expect Error at once, with the data word unchanged
+  task automatic expect_unmapped(bit write, bit [7:0] address, bit [15:0] data);
+    bit [1:0] status;
+    bit [15:0] value;
+    bit lost;
+
+    u_ring.access(write, address, data, 1'b0, status, value, lost);
+    if (lost || status != ERROR || value != data)
+      bench_fail($sformatf("%s of unmapped address %h with data word %h answered status %0d with data %h",
+                           write ? "write" : "read", address, data, status, value));
+  endtask
+
   task automatic send_query(int slot, bit union_op, bit [7:0] mask, pli_list lists[MAX_LANES]);
     pli_query query = new(query_number++, slot, union_op, mask, lists, BUILT_LANES);
     progress($sformatf("send %s", query.describe()));
@@ -270,6 +288,9 @@
     wait_cycles(12);
     expect_register(REG_ID, 16'h504C, "engine ID");
     expect_register(REG_LANES, 16'(BUILT_LANES), "LANES");
+    expect_unmapped(1'b0, 8'h08, 16'h0806);
+    expect_unmapped(1'b1, 8'h80, 16'hFFFF);
+    expect_unmapped(1'b0, 8'hFF, 16'h8001);
     progress("engine out of reset");
 
     // run a union and intersections whose masks name absent lanes 6 and 7

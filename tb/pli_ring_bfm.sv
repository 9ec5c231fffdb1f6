// Register-ring model

module pli_ring_bfm (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic rst_n,
  output logic [15:0] ring_in,
  input  logic [15:0] ring_out
);
  import pli_model_pkg::*;
  import pli_bench_pkg::*;

  localparam bit [1:0] NONE = 2'd0;
  localparam bit [1:0] DONE = 2'd1;

  // Count ring_clk edges on the falling edge, so that every process reads one value at a rising edge.
  longint ring_cycle = 1;
  bit [15:0] got_header[$];
  bit [15:0] got_data[$];
  longint got_at[$];
  bit in_frame = 1'b0;
  bit [15:0] header_word = 0;
  int expected = 0;
  bit busy = 1'b0;

  // Keep the core reset's state at each recent rising edge, so that an answer can be judged by the edge at which
  // its header arrived.
  localparam longint HISTORY = 64;
  int core_low_edges = 0;
  int core_high_edges = 1000;
  bit low_at[longint];
  int low_edges_at[longint];
  int high_edges_at[longint];

  // describe the last frame's header edge
  bit header_core_low = 1'b0;
  int header_low_edges = 0;
  int header_high_edges = 0;

  // count frames
  int frames = 0;
  int owned_latency = -1;
  longint answered_at = 0;

  initial
    ring_in = 16'h0;

  always @(negedge ring_clk)
    ring_cycle++;

  always @(posedge ring_clk) begin
    if (rst_n === 1'b0) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_high_edges < 1000)
        core_high_edges++;
      core_low_edges = 0;
    end
    low_at[ring_cycle] = rst_n === 1'b0;
    low_edges_at[ring_cycle] = core_low_edges;
    high_edges_at[ring_cycle] = core_high_edges;
    low_at.delete(ring_cycle - HISTORY);
    low_edges_at.delete(ring_cycle - HISTORY);
    high_edges_at.delete(ring_cycle - HISTORY);

    if (!ring_defined) begin
      in_frame = 1'b0;
    end else if (!ring_rst_n) begin
      if (ring_out !== 16'h0)
        bench_fail($sformatf("ring_out is %h while ring_rst_n is low", ring_out));
      in_frame = 1'b0;
      expected = 0;
      got_header.delete();
      got_data.delete();
      got_at.delete();
    end else if (in_frame) begin
      got_data.push_back(ring_out);
      in_frame = 1'b0;
    end else if (ring_out[15] === 1'b1) begin
      if (expected == 0)
        bench_fail($sformatf("ring_out header %h that no sent frame explains", ring_out));
      else
        expected--;
      header_word = ring_out;
      got_header.push_back(ring_out);
      got_at.push_back(ring_cycle);
      in_frame = 1'b1;
    end else if (ring_out !== 16'h0)
      bench_fail($sformatf("ring_out word %h outside a frame", ring_out));
  end

  // send one frame and wait for it to come back, or for a frame that may vanish, until it is clearly lost
  task automatic frame(input bit [15:0] header, input bit [15:0] data, input bit now,
                       output bit [15:0] answer_header, output bit [15:0] answer_data, output bit lost,
                       output int latency, input bit may_vanish = 1'b0);
    longint sample;
    int waited;

    if (busy)
      bench_fail("testbench: overlapping ring accesses");
    busy = 1'b1;
    lost = 1'b0;
    answer_header = 0;
    answer_data = 0;
    latency = -1;
    got_header.delete();
    got_data.delete();
    got_at.delete();

    // drive the header at once or after the next rising edge
    if (now) begin
      ring_in = header;
      sample = ring_clk ? ring_cycle + 1 : ring_cycle;
    end else begin
      @(posedge ring_clk);
      ring_in <= header;
      sample = ring_cycle + 1;
    end
    expected++;
    frames++;
    @(posedge ring_clk);
    ring_in <= data;
    @(posedge ring_clk);
    ring_in <= 16'h0;

    waited = 0;
    forever begin
      @(negedge ring_clk);
      if (!ring_rst_n) begin
        lost = 1'b1;
        break;
      end
      if (got_data.size() != 0)
        break;
      waited++;
      if (waited > 12) begin
        if (!may_vanish)
          bench_fail($sformatf("ring frame %h %h did not come back", header, data));
        expected = 0;
        lost = 1'b1;
        break;
      end
    end
    header_core_low = low_at.exists(sample) && low_at[sample];
    header_low_edges = low_edges_at.exists(sample) ? low_edges_at[sample] : 0;
    header_high_edges = high_edges_at.exists(sample) ? high_edges_at[sample] : 0;
    if (!lost) begin
      answer_header = got_header[0];
      answer_data = got_data[0];
      latency = int'(got_at[0] - sample);
      answered_at = cycle;
    end
    busy = 1'b0;
  endtask

  // access this engine's registers and check the answer's form
  task automatic access(input bit write, input bit [7:0] address, input bit [15:0] data, input bit now,
                        output bit [1:0] status, output bit [15:0] value, output bit lost);
    bit [15:0] header;
    int latency;

    frame(ring_header(write, 0, NONE, address), data, now, header, value, lost, latency);
    status = NONE;
    if (lost)
      return;
    status = header[9:8];
    if (header[15] != 1'b1 || header[14] != write || header[13:10] != 0 || header[7:0] != address)
      bench_fail($sformatf("answer header %h to a %s of address %h", header, write ? "write" : "read", address));
    if (status == NONE)
      bench_fail($sformatf("frame for this engine, address %h, came back unanswered", address));
    if (write && value != data)
      bench_fail($sformatf("write of %h to address %h came back with data %h", data, address, value));
    if (!write && address == 8'h00 && (status != DONE || value != 16'h504C))
      bench_fail($sformatf("ID read answered status %0d data %h", status, value));
    if (latency > 4)
      bench_fail($sformatf("answer to address %h after %0d ring_clk cycles", address, latency));
    if (owned_latency < 0)
      owned_latency = latency;
  endtask

endmodule

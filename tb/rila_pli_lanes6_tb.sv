// Rila-PLI testbench at six lanes

module rila_pli_lanes6_tb;
  import pli_model_pkg::*;
  import pli_bench_pkg::*;

  localparam int BUILT_LANES = 6;
  localparam real RING_PERIOD_NS = 4.0;
  localparam int KNOWN_AFTER_EDGES = 3;

  localparam bit [1:0] DONE = 2'd1;
  localparam bit [1:0] RETRY = 2'd2;
  localparam bit [1:0] ERROR = 2'd3;
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h01;
  localparam bit [7:0] REG_FILL_DROPS = 8'h05;
  localparam bit [7:0] REG_LANES = 8'h06;

  // drive clocks, resets and mode pins
  real period_ns = 0.8888;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic [71:0] scan_out;

  // connect engine ports
  logic qcmd_valid;
  logic qcmd_ready;
  logic [63:0] qcmd_data;
  logic res_valid;
  logic res_ready;
  logic [255:0] res_id;
  logic [7:0] res_mask;
  logic [1:0] res_slot;
  logic res_last;
  logic fill_valid;
  logic fill_ready;
  logic [255:0] fill_data;
  logic [2:0] fill_lane;
  logic [1:0] fill_slot;
  logic fill_kind;
  logic fill_last;
  logic breq_valid;
  logic breq_ready;
  logic [47:0] breq_data;
  logic [15:0] ring_in;
  logic [15:0] ring_out;

  rila_pli #(.LANES(BUILT_LANES)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .qcmd_valid(qcmd_valid),
    .qcmd_ready(qcmd_ready),
    .qcmd_data(qcmd_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_id(res_id),
    .res_mask(res_mask),
    .res_slot(res_slot),
    .res_last(res_last),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .fill_lane(fill_lane),
    .fill_slot(fill_slot),
    .fill_kind(fill_kind),
    .fill_last(fill_last),
    .breq_valid(breq_valid),
    .breq_ready(breq_ready),
    .breq_data(breq_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .mbist_en(1'b0),
    .scan_in(72'b0),
    .scan_out(scan_out)
  );

  pli_host_bfm u_host (
    .clk(clk),
    .rst_n(rst_n),
    .qcmd_valid(qcmd_valid),
    .qcmd_ready(qcmd_ready),
    .qcmd_data(qcmd_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_id(res_id),
    .res_mask(res_mask),
    .res_slot(res_slot),
    .res_last(res_last)
  );

  pli_fabric_bfm u_fabric (
    .clk(clk),
    .rst_n(rst_n),
    .breq_valid(breq_valid),
    .breq_ready(breq_ready),
    .breq_data(breq_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .fill_lane(fill_lane),
    .fill_slot(fill_slot),
    .fill_kind(fill_kind),
    .fill_last(fill_last),
    .qcmd_valid(qcmd_valid),
    .qcmd_ready(qcmd_ready),
    .qcmd_data(qcmd_data)
  );

  pli_ring_bfm u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rst_n(rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out)
  );

  pli_images images;
  pli_rng rng;
  int query_number = 0;

  // generate clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    forever
      #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.37;
    forever
      #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  always @(negedge clk)
    cycle++;

  // check control outputs for X and Z once each reset has acted
  int core_known_edges = 0;
  int ring_known_edges = 0;
  bit core_unknown = 1'b0;
  bit ring_unknown = 1'b0;

  always @(posedge clk) begin
    if (engine_defined && rst_n === 1'b1 && core_known_edges < 1000)
      core_known_edges++;
    if (core_known_edges >= KNOWN_AFTER_EDGES) begin
      if ($isunknown({qcmd_ready, res_valid, res_last, res_mask, res_slot, breq_valid, fill_ready}) && !core_unknown)
        bench_fail($sformatf("unknown control output: qcmd_ready %b res_valid %b res_last %b res_mask %b res_slot %b breq_valid %b fill_ready %b",
                             qcmd_ready, res_valid, res_last, res_mask, res_slot, breq_valid, fill_ready));
      core_unknown = $isunknown({qcmd_ready, res_valid, res_last, res_mask, res_slot, breq_valid, fill_ready});
    end
  end

  always @(posedge ring_clk) begin
    if (ring_defined && ring_rst_n === 1'b1 && ring_known_edges < 1000)
      ring_known_edges++;
    if (ring_known_edges >= KNOWN_AFTER_EDGES) begin
      if ($isunknown(ring_out) && !ring_unknown)
        bench_fail($sformatf("unknown ring_out %h", ring_out));
      ring_unknown = $isunknown(ring_out);
    end
  end

  // stop a run that hangs
  initial begin
    while (cycle < 20000)
      @(negedge clk);
    bench_fail($sformatf("watchdog after %0d cycles;%s", cycle, u_host.pending()));
    $finish;
  end

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_idle(int limit, string what);
    int waited = 0;
    while (!u_host.idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("%s did not finish in %0d cycles;%s", what, limit, u_host.pending()));
        return;
      end
    end
  endtask

  // read a register, resending on Retry and on Error while the core's reset still crosses into the ring node
  task automatic expect_register(bit [7:0] address, bit [15:0] expected, string what);
    bit [1:0] status;
    bit [15:0] value;
    bit lost;
    int tries = 0;
    do begin
      u_ring.access(1'b0, address, 16'h0, 1'b0, status, value, lost);
      tries++;
    end while ((status == RETRY || status == ERROR) && tries < 300);
    if (lost || status != DONE)
      bench_fail($sformatf("%s: read of register %h ended with status %0d", what, address, status));
    else if (value != expected)
      bench_fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic write_register(bit [7:0] address, bit [15:0] data);
    bit [1:0] status;
    bit [15:0] value;
    bit lost;
    int tries = 0;
    do begin
      u_ring.access(1'b1, address, data, 1'b0, status, value, lost);
      tries++;
    end while (status == RETRY && tries < 300);
    if (lost || status != DONE)
      bench_fail($sformatf("write of register %h ended with status %0d", address, status));
  endtask

  task automatic send_query(int slot, bit union_op, bit [7:0] mask, pli_list lists[MAX_LANES]);
    pli_query query = new(query_number++, slot, union_op, mask, lists, BUILT_LANES);
    progress($sformatf("send %s", query.describe()));
    u_host.send(query);
  endtask

  // give every lane a list, so that a result that takes lane 6 or 7 in differs from the model's
  function automatic void lane_lists(ref pli_list lists[MAX_LANES]);
    id_t ids[$];
    id_t common[$];
    make_stride(common, 1000, 37, 30);
    for (int k = 0; k < MAX_LANES; k++) begin
      make_random(ids, rng, 120 + 20 * k, 10 * k, 9);
      merge_ids(ids, common);
      lists[k] = encode_list(ids, 1, rng);
    end
    make_stride(ids, 1, 1, 2000);
    lists[7] = encode_list(ids, 1, rng);
  endfunction

  initial begin
    pli_list lists[MAX_LANES];

    test_name = "lanes6";
    images = new();
    images.lanes = BUILT_LANES;
    u_host.images = images;
    u_fabric.images = images;
    rng = new(64'd6);
    u_host.rng = new(64'd107);
    u_fabric.rng = new(64'd208);
    u_fabric.stray_rng = new(64'd309);
    u_fabric.latency_min = 0;
    u_fabric.latency_max = 8;
    u_fabric.gap_percent = 10;
    u_fabric.request_ready_percent = 90;

    // Start the engine with both resets driven from X, because an initialized variable gives the DUT no edge.
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    engine_defined = 1'b1;
    ring_defined = 1'b1;
    wait_cycles(30);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_cycles(12);
    expect_register(REG_ID, 16'h504C, "engine ID");
    expect_register(REG_LANES, 16'(BUILT_LANES), "LANES");
    progress("engine out of reset");

    // run a union and intersections whose masks name absent lanes 6 and 7
    lane_lists(lists);
    send_query(0, 1'b1, 8'hFF, lists);
    send_query(1, 1'b0, 8'hC3, lists);
    send_query(2, 1'b0, 8'hC0, lists);
    send_query(3, 1'b1, 8'b1010_0100, lists);
    wait_idle(10000, "queries at six lanes");

    // send a beat for lane 6, which is not built and must be dropped and counted
    u_fabric.inject_stray(6, 0, 1'b0, 1);
    while (u_fabric.strays.size() != 0)
      @(negedge clk);
    expect_register(REG_FILL_DROPS, 16'd1, "beat for absent lane 6 counted");
    write_register(REG_CONTROL, 16'h0002);

    wait_cycles(10);
    progress($sformatf("%0d queries, %0d result beats, %0d fill beats", u_host.completed, u_host.beats,
                       u_fabric.beats_sent));
    if (u_host.completed != 4)
      bench_fail($sformatf("%0d of 4 queries completed", u_host.completed));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL lanes6: %0d errors", errors);
    $finish;
  end

endmodule

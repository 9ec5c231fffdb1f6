// Rila-PLI top-level testbench

module rila_pli_tb;
  import pli_model_pkg::*;
  import pli_bench_pkg::*;

  localparam bit [1:0] NONE = 2'd0;
  localparam bit [1:0] DONE = 2'd1;
  localparam bit [1:0] RETRY = 2'd2;
  localparam bit [1:0] ERROR = 2'd3;

  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h01;
  localparam bit [7:0] REG_STATUS = 8'h02;
  localparam bit [7:0] REG_BIST_FAIL0 = 8'h03;
  localparam bit [7:0] REG_BIST_FAIL1 = 8'h04;
  localparam bit [7:0] REG_FILL_DROPS = 8'h05;
  localparam bit [7:0] REG_LANES = 8'h06;

  localparam int RESET_CYCLES = 24;
  localparam int RING_RESET_CYCLES = 4;
  localparam real RING_PERIOD_NS = 4.0;

  // Count ring_clk edges for the core reset's crossing into the ring node. A core-register header that arrives
  // from the fourth edge after rst_n falls must answer Error, and one up to the eighth edge after it rises may.
  localparam int ERROR_FROM_EDGE = 4;
  localparam int ERROR_UNTIL_EDGE = 8;

  // The ring node takes its first header at the third ring_clk edge after ring_rst_n rises.
  localparam int RING_FIRST_EDGE = 3;

  // Judge outputs for X and Z from this many edges after each reset rises.
  localparam int KNOWN_AFTER_EDGES = 3;

  localparam int MEASURE_WINDOW = 2000;
  localparam int MEASURE_WARMUP = 100;
  localparam int RATE_WINDOW = 800;

  // drive clocks, resets and mode pins
  real period_ns = 0.8888;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic mbist_en = 1'b0;
  logic [71:0] scan_in = '0;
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

  // replace the models' drives by noise while the engine runs from an unknown state
  logic host_qcmd_valid;
  logic [63:0] host_qcmd_data;
  logic host_res_ready;
  logic fabric_fill_valid;
  logic [255:0] fabric_fill_data;
  logic [2:0] fabric_fill_lane;
  logic [1:0] fabric_fill_slot;
  logic fabric_fill_kind;
  logic fabric_fill_last;
  logic fabric_breq_ready;
  logic [15:0] model_ring_in;
  logic noise = 1'b0;
  logic [63:0] noise_word = '0;
  logic [255:0] noise_fill = '0;
  logic [15:0] noise_ring = '0;

  assign qcmd_valid = noise ? noise_word[0] : host_qcmd_valid;
  assign qcmd_data = noise ? noise_word : host_qcmd_data;
  assign res_ready = noise ? noise_word[1] : host_res_ready;
  assign fill_valid = noise ? noise_word[2] : fabric_fill_valid;
  assign fill_data = noise ? noise_fill : fabric_fill_data;
  assign fill_lane = noise ? noise_word[5:3] : fabric_fill_lane;
  assign fill_slot = noise ? noise_word[7:6] : fabric_fill_slot;
  assign fill_kind = noise ? noise_word[8] : fabric_fill_kind;
  assign fill_last = noise ? noise_word[9] : fabric_fill_last;
  assign breq_ready = noise ? noise_word[10] : fabric_breq_ready;
  assign ring_in = noise ? noise_ring : model_ring_in;

  rila_pli dut (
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_en(mbist_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  pli_host_bfm u_host (
    .clk(clk),
    .rst_n(rst_n),
    .qcmd_valid(host_qcmd_valid),
    .qcmd_ready(qcmd_ready),
    .qcmd_data(host_qcmd_data),
    .res_valid(res_valid),
    .res_ready(host_res_ready),
    .res_id(res_id),
    .res_mask(res_mask),
    .res_slot(res_slot),
    .res_last(res_last)
  );

  pli_fabric_bfm u_fabric (
    .clk(clk),
    .rst_n(rst_n),
    .breq_valid(breq_valid),
    .breq_ready(fabric_breq_ready),
    .breq_data(breq_data),
    .fill_valid(fabric_fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fabric_fill_data),
    .fill_lane(fabric_fill_lane),
    .fill_slot(fabric_fill_slot),
    .fill_kind(fabric_fill_kind),
    .fill_last(fabric_fill_last),
    .qcmd_valid(qcmd_valid),
    .qcmd_ready(qcmd_ready),
    .qcmd_data(qcmd_data)
  );

  pli_ring_bfm u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rst_n(rst_n),
    .ring_in(model_ring_in),
    .ring_out(ring_out)
  );

  pli_images images;
  pli_rng rng;
  int seed = 1;
  int lanes = MAX_LANES;
  int query_number = 0;
  int long_lists = 0;
  longint watchdog_cycles = 200000;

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

  // draw noise for every input
  always @(posedge clk)
    if (noise) begin
      noise_word[31:0] <= rng.next();
      noise_word[63:32] <= rng.next();
      noise_fill <= rng.word256();
    end

  always @(posedge ring_clk)
    if (noise)
      noise_ring <= 16'(rng.next());

  // check that ready and valid outputs stay low from the edge after rst_n falls to three edges after it rises
  bit reset_seen = 1'b0;
  bit quiet_after = 1'b0;
  int rise_edges = 0;
  bit check_first_handshake = 1'b0;
  int first_commands = 0;
  int first_commands_queued = 0;
  int first_fills = 0;

  always @(posedge clk) begin
    if (quiet_after)
      if (qcmd_ready !== 1'b0 || res_valid !== 1'b0 || fill_ready !== 1'b0 || breq_valid !== 1'b0)
        bench_fail($sformatf("port handshake signal high in the reset window (%0d edges after rst_n rose): qcmd_ready %b res_valid %b fill_ready %b breq_valid %b",
                             rise_edges, qcmd_ready, res_valid, fill_ready, breq_valid));
    if (!rst_n) begin
      reset_seen = 1'b1;
      quiet_after = 1'b1;
      rise_edges = 0;
    end else if (reset_seen && rise_edges < 4) begin
      rise_edges++;
      quiet_after = rise_edges < 3;
      if (rise_edges == 4 && check_first_handshake) begin
        if (qcmd_valid === 1'b1) begin
          first_commands++;
          if (qcmd_ready !== 1'b1)
            bench_fail("command not taken in the fourth cycle after rst_n rose");
        end
        if (fill_valid === 1'b1) begin
          first_fills++;
          if (fill_ready !== 1'b1)
            bench_fail("fill beat not taken in the fourth cycle after rst_n rose");
        end
      end
    end
  end

  // Check control outputs for X and Z once each reset has acted. The check has teeth only in the four-state
  // simulator, because a two-state build never holds X. Each output fails once when it turns unknown, so that
  // other checks still report, and every unknown cycle is counted.
  int core_known_edges = 0;
  int ring_known_edges = 0;
  longint unknown_cycles = 0;
  bit [7:0] unknown_now = 0;
  string control_names[8] = '{"qcmd_ready", "res_valid", "res_last", "res_mask", "res_slot", "breq_valid",
                              "fill_ready", "ring_out"};

  function automatic void check_known(int index, bit unknown, string value);
    if (unknown && !unknown_now[index])
      bench_fail($sformatf("%s is unknown (%s) after the reset has acted", control_names[index], value));
    unknown_now[index] = unknown;
  endfunction

  always @(posedge clk) begin
    if (engine_defined && rst_n === 1'b1 && core_known_edges < 1000)
      core_known_edges++;
    if (core_known_edges >= KNOWN_AFTER_EDGES) begin
      check_known(0, $isunknown(qcmd_ready), $sformatf("%b", qcmd_ready));
      check_known(1, $isunknown(res_valid), $sformatf("%b", res_valid));
      check_known(2, $isunknown(res_last), $sformatf("%b", res_last));
      check_known(3, $isunknown(res_mask), $sformatf("%b", res_mask));
      check_known(4, $isunknown(res_slot), $sformatf("%b", res_slot));
      check_known(5, $isunknown(breq_valid), $sformatf("%b", breq_valid));
      check_known(6, $isunknown(fill_ready), $sformatf("%b", fill_ready));
      if ($isunknown({qcmd_ready, res_valid, res_last, res_mask, res_slot, breq_valid, fill_ready}))
        unknown_cycles++;

      // check the data that a valid beat or request carries
      if (res_valid === 1'b1)
        for (int k = 0; k < 8; k++)
          if (res_mask[k] === 1'b1 && $isunknown(res_id[32 * k +: 32]))
            bench_fail($sformatf("unknown result ID at place %0d of a beat for slot %0d: %h", k, res_slot,
                                 res_id[32 * k +: 32]));
      if (breq_valid === 1'b1 && $isunknown(breq_data))
        bench_fail($sformatf("unknown block request %h", breq_data));
    end
  end

  always @(posedge ring_clk) begin
    if (ring_defined && ring_rst_n === 1'b1 && ring_known_edges < 1000)
      ring_known_edges++;
    if (ring_known_edges >= KNOWN_AFTER_EDGES)
      check_known(7, $isunknown(ring_out), $sformatf("%h", ring_out));
  end

  // log port transfers for the checks of order
  bit order_log = 1'b0;
  int last_breq_lane = -1;
  int breq_log[$];
  bit [5:0] breq_kind_log[$];
  int result_log[$];
  longint fill_log[$];

  always @(posedge clk)
    if (rst_n === 1'b1) begin
      if (breq_valid === 1'b1 && breq_ready === 1'b1) begin
        last_breq_lane = int'(breq_data[2:0]);
        if (order_log) begin
          breq_log.push_back(int'(breq_data[2:0]));
          breq_kind_log.push_back(breq_data[5:0]);
        end
      end
      if (order_log && res_valid === 1'b1 && res_ready === 1'b1)
        result_log.push_back(int'(res_slot));
      if (order_log && fill_valid === 1'b1 && fill_ready === 1'b1)
        fill_log.push_back(cycle);
    end

  // stop a run that hangs
  initial begin
    while (cycle < watchdog_cycles)
      @(negedge clk);
    bench_fail($sformatf("watchdog after %0d cycles;%s", cycle, u_host.pending()));
    $finish;
  end

  // pulse resets
  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    engine_defined = 1'b1;
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_defined = 1'b1;
    repeat (cycles)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Step the test on the falling edge, so that the models have finished the rising edge's work.
  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  // access registers over the ring

  // resend on Retry, and on Error while the ring node may still see a core reset
  task automatic ring_access(bit write, bit [7:0] address, bit [15:0] data, output bit [15:0] value,
                             output bit [1:0] status);
    bit lost;
    int count = 0;
    forever begin
      core_access(write, address, data, status, value, lost);
      if (lost) begin
        status = NONE;
        return;
      end
      if (status == DONE || (status == ERROR && !rst_n))
        return;
      count++;
      if (count > 300) begin
        bench_fail($sformatf("%s of register %h answered status %0d %0d times", write ? "write" : "read", address,
                             status, count));
        return;
      end
    end
  endtask

  task automatic read_register(bit [7:0] address, output bit [15:0] value);
    bit [1:0] status;
    ring_access(1'b0, address, 16'h0, value, status);
    if (status != DONE)
      bench_fail($sformatf("read of register %h ended with status %0d", address, status));
  endtask

  task automatic expect_register(bit [7:0] address, bit [15:0] mask, bit [15:0] expected, string what);
    bit [15:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask))
      bench_fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  task automatic write_register(bit [7:0] address, bit [15:0] data);
    bit [1:0] status;
    bit [15:0] value;
    ring_access(1'b1, address, data, value, status);
    if (status != DONE)
      bench_fail($sformatf("write of register %h ended with status %0d", address, status));
  endtask

  // send one frame, which must come back with Error when its header arrives well inside a core reset
  task automatic core_access(bit write, bit [7:0] address, bit [15:0] data, output bit [1:0] status,
                             output bit [15:0] value, output bit lost);
    bit must_error;
    bit may_error;
    u_ring.access(write, address, data, 1'b0, status, value, lost);
    if (lost || address == REG_ID)
      return;
    must_error = u_ring.header_core_low && u_ring.header_low_edges >= ERROR_FROM_EDGE;
    may_error = u_ring.header_core_low || u_ring.header_high_edges <= ERROR_UNTIL_EDGE;
    if (must_error && status != ERROR)
      bench_fail($sformatf("%s of register %h whose header arrived at ring_clk edge %0d after rst_n fell answered status %0d, not Error",
                           write ? "write" : "read", address, u_ring.header_low_edges, status));
    if (status == ERROR && !may_error)
      bench_fail($sformatf("%s of register %h whose header arrived %0d ring_clk edges or more after rst_n rose answered Error",
                           write ? "write" : "read", address, u_ring.header_high_edges));
  endtask

  // wait for the ring node's first edge after ring_rst_n rose, called at the falling edge where it rose
  task automatic wait_ring_first_edge();
    repeat (RING_FIRST_EDGE - 1)
      @(negedge ring_clk);
  endtask

  // build and send queries
  function automatic pli_query make_query(int slot, bit union_op, bit [7:0] mask, pli_list lists[MAX_LANES]);
    make_query = new(query_number++, slot, union_op, mask, lists, lanes);
  endfunction

  task automatic send_query(int slot, bit union_op, bit [7:0] mask, pli_list lists[MAX_LANES], output pli_query query);
    query = make_query(slot, union_op, mask, lists);
    u_host.send(query);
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

  task automatic wait_waiting_below(int count);
    while (u_host.waiting.size() >= count)
      @(negedge clk);
  endtask

  task automatic wait_fabric_quiet();
    while (u_fabric.answers.size() != 0 || u_fabric.strays.size() != 0)
      @(negedge clk);
  endtask

  // build lists
  function automatic pli_list list_of(id_t ids[$], int min_width = 1);
    return encode_list(ids, min_width, rng);
  endfunction

  function automatic void empty_lists(ref pli_list lists[MAX_LANES]);
    id_t none[$];
    for (int k = 0; k < MAX_LANES; k++)
      lists[k] = encode_list(none);
  endfunction

  function automatic void random_ids(ref id_t ids[$], input int count, input id_t first, input int max_step);
    make_random(ids, rng, count, first, max_step);
  endfunction

  // draw count IDs from [first, first + span)
  function automatic void spread_ids(ref id_t ids[$], input int count, input id_t first, input int span);
    bit taken[int];
    ids.delete();
    for (int i = 0; i < count; i++)
      taken[rng.below(span)] = 1'b1;
    foreach (taken[offset])
      ids.push_back(first + id_t'(offset));
  endfunction

  function automatic int random_width();
    return rng.chance(15) ? rng.range(1, 32) : 1;
  endfunction

  function automatic bit [7:0] random_mask();
    bit [7:0] mask;
    case (rng.below(10))
      0: mask = 8'h00;
      1: mask = 8'h01 << rng.below(8);
      2, 3: mask = 8'hFF;
      default: mask = 8'(rng.next());
    endcase
    return mask;
  endfunction

  // give every lane the shared IDs, over lanes of different density
  function automatic void intersection_lists(ref pli_list lists[MAX_LANES], input bit allow_long);
    id_t common[$];
    id_t ids[$];
    id_t first = rng.below(1 << 24);
    int span = rng.range(2000, 400000);
    int shape;

    spread_ids(common, rng.below(40), first, span);
    for (int k = 0; k < MAX_LANES; k++) begin
      shape = rng.below(20);
      if (shape == 0)
        ids.delete();
      else if (shape < 5)
        spread_ids(ids, rng.range(1, 20), first, span);
      else if (shape == 5 && allow_long)
        random_ids(ids, 65 * BLOCK_IDS + rng.below(700), first, 1 + span / (65 * BLOCK_IDS + 700));
      else if (shape == 6)
        spread_ids(ids, rng.range(1, 4), first + span / 2, 1 << 30);
      else
        spread_ids(ids, rng.range(30, 600), first, span);
      if (shape != 0)
        merge_ids(ids, common);
      lists[k] = list_of(ids, random_width());
    end
  endfunction

  // keep a random union to a few thousand IDs
  function automatic void union_lists(ref pli_list lists[MAX_LANES]);
    id_t ids[$];
    id_t first = rng.below(1 << 24);
    id_t start;
    int count;
    int shape;

    for (int k = 0; k < MAX_LANES; k++) begin
      shape = rng.below(20);
      if (shape == 0)
        ids.delete();
      else if (shape < 5)
      begin
        count = rng.range(1, 20);
        spread_ids(ids, count, first, 1 << rng.range(5, 30));
      end
      else if (shape == 5) begin
        ids.delete();
        ids.push_back(rng.below(1000));
        ids.push_back(ids[0] + 32'h8000_0000 + rng.below(1000));
      end else
      begin
        count = rng.range(20, 400);
        start = first + rng.below(3000);
        random_ids(ids, count, start, 1 << rng.below(12));
      end
      lists[k] = list_of(ids, random_width());
    end
  endfunction

  // give every lane the same list, so that every round matches
  function automatic void matching_lists(ref pli_list lists[MAX_LANES], input int count);
    id_t ids[$];
    pli_list list;
    random_ids(ids, count, rng.below(1 << 20), 20);
    list = list_of(ids);
    for (int k = 0; k < MAX_LANES; k++)
      lists[k] = list;
  endfunction

  // pace the fabric and the result port
  task automatic set_pacing(int latency_min, int latency_max, int gap_percent, int request_ready_percent,
                            int ready_mode, int ready_percent);
    u_fabric.latency_min = latency_min;
    u_fabric.latency_max = latency_max;
    u_fabric.gap_percent = gap_percent;
    u_fabric.request_ready_percent = request_ready_percent;
    u_host.ready_mode = ready_mode;
    u_host.ready_percent = ready_percent;
  endtask

  task automatic random_pacing();
    case (rng.below(4))
      0: set_pacing(0, 4, 0, 100, 0, 100);
      1: set_pacing(1, 40, 30, 70, 2, 100);
      2: set_pacing(20, 120, 60, 40, 1, 60);
      default: set_pacing(0, 20, 15, 85, 2, 100);
    endcase
    u_host.burst_max = rng.range(2, 24);
  endtask

  // start the engine and read its identity
  task automatic start_engine(bit mbist);
    bit [15:0] value;
    mbist_en = mbist;

    // Drop both resets 50 ps after time 0, ahead of the first clock edge. The reset synchronizers
    // assert on the falling edge, and a pin that starts low from a random start state gives none.
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.05;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    engine_defined = 1'b1;
    ring_defined = 1'b1;
    repeat (30)
      @(negedge clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_cycles(4);
    expect_register(REG_ID, 16'hFFFF, 16'h504C, "engine ID");
    read_register(REG_LANES, value);
    if (value < 6 || value > 8)
      bench_fail($sformatf("LANES reads %0d", value));
    lanes = int'(value);
    images.lanes = lanes;
    progress($sformatf("engine out of reset, %0d lanes", lanes));
  endtask

  // measure a steady-state rate
  function automatic longint result_count(bit union_ids);
    return union_ids ? u_host.union_ids : u_host.match_beats;
  endfunction

  task automatic measure_rate(bit union_ids, output longint rate, output longint window_end);
    longint start_count;
    longint counted;
    wait_cycles(MEASURE_WARMUP);
    start_count = result_count(union_ids);
    wait_cycles(MEASURE_WINDOW);
    counted = result_count(union_ids) - start_count;
    rate = counted * 1000 / longint'(MEASURE_WINDOW);
    window_end = cycle;
    progress($sformatf("%0d %s in %0d cycles", counted, union_ids ? "union IDs" : "matches", MEASURE_WINDOW));
  endtask

  // run the sustained workload
  task automatic test_workload();
    pli_list lists[MAX_LANES];
    pli_query union_query;
    pli_query queries[SLOTS];
    id_t ids[$];
    longint rate;
    longint window_end;
    longint ids_before;
    longint first_at;
    id_t start;
    int count;

    set_pacing(2, 6, 0, 100, 0, 100);
    start_engine(1'b0);

    // unite lists that interleave evenly
    progress("union of eight interleaved lists");
    for (int k = 0; k < MAX_LANES; k++) begin
      make_stride(ids, 4096 + k, 8, 2400);
      lists[k] = list_of(ids);
    end
    send_query(0, 1'b1, 8'hFF, lists, union_query);
    while (u_host.union_ids == 0)
      @(negedge clk);
    measure_rate(1'b1, rate, window_end);
    if (union_query.finished)
      bench_fail("the union ended inside its measuring window");
    $display("FIGURE union_ids_per_kcycle %0d", rate);
    if (rate < 8000)
      bench_fail($sformatf("interleaved union gave %0d IDs per 1000 cycles, below eight a cycle", rate));
    wait_idle(20000, "interleaved union");

    // unite random lists
    progress("union of eight random lists");
    for (int k = 0; k < MAX_LANES; k++) begin
      count = rng.range(300, 1200);
      start = rng.below(5000);
      random_ids(ids, count, start, 1 << rng.below(7));
      lists[k] = list_of(ids);
    end
    ids_before = u_host.union_ids;
    send_query(1, 1'b1, 8'hFF, lists, union_query);
    while (u_host.union_ids == ids_before)
      @(negedge clk);
    first_at = cycle;
    wait_idle(40000, "random union");
    rate = (u_host.union_ids - ids_before) * 1000 / (u_host.done_at[1] - first_at + 1);
    progress($sformatf("random union: %0d IDs in %0d cycles", u_host.union_ids - ids_before, u_host.done_at[1] - first_at + 1));
    $display("FIGURE union_random_ids_per_kcycle %0d", rate);

    // run four intersections that match in every round
    progress("four intersections at once");
    for (int s = 0; s < SLOTS; s++) begin
      matching_lists(lists, 420);
      send_query(s, 1'b0, 8'hFF, lists, queries[s]);
    end
    for (int s = 0; s < SLOTS; s++)
      while (queries[s].next == 0)
        @(negedge clk);
    measure_rate(1'b0, rate, window_end);
    for (int s = 0; s < SLOTS; s++)
      if (queries[s].finished && u_host.done_at[s] < window_end)
        bench_fail($sformatf("intersection of slot %0d ended inside the measuring window", s));
    $display("FIGURE rounds_per_kcycle %0d", rate);
    if (rate < 500)
      bench_fail($sformatf("four matching intersections gave %0d rounds per 1000 cycles, below one every two cycles",
                           rate));
    wait_idle(20000, "four intersections");
    expect_register(REG_FILL_DROPS, 16'hFFFF, 16'h0, "no fill beat dropped");
  endtask

  // run the memory BIST
  task automatic test_mbist(bit expect_fault);
    bit [15:0] fail_low;
    bit [15:0] fail_high;
    bit [1:0] status;
    bit [23:0] expected = 0;
    longint started;
    longint finished;
    int polls = 0;
    pli_list lists[MAX_LANES];
    pli_query query;
    string stuck;

    if (expect_fault) begin
      if (!$value$plusargs("stuck_macro=%s", stuck))
        bench_fail("mbist_fault needs +stuck_macro");
      if (!$value$plusargs("expect_fail=%h", expected))
        bench_fail("mbist_fault needs +expect_fail, the fail bits that the planted fault must set");
      progress($sformatf("stuck bit in %s, fail bits %h expected", stuck, expected));
    end
    start_engine(1'b1);

    // start, poll and read both fail registers
    progress("BIST start");
    started = cycle;
    write_register(REG_CONTROL, 16'h0001);
    if (expect_fault) begin
      while (cycle < started + 1000)
        @(negedge clk);
      expect_register(REG_STATUS, 16'h0003, 16'h0001, "BIST running");
      progress("second start while the BIST runs");
      write_register(REG_CONTROL, 16'h0001);
    end
    do begin
      read_register(REG_BIST_FAIL1, fail_high);
      polls++;
    end while (!fail_high[15] && polls < 1000);
    read_register(REG_BIST_FAIL0, fail_low);
    finished = u_ring.answered_at;
    progress($sformatf("BIST done after %0d polls, fail bits %h", polls, {fail_high[7:0], fail_low}));
    if (expect_fault)
      progress($sformatf("BIST sequence took %0d cycles", finished - started));
    else
      $display("FIGURE bist_cycles %0d", finished - started);
    if (!fail_high[15])
      bench_fail("BIST_FAIL1 bit 15 never rose");
    if (fail_high[14:8] != 0)
      bench_fail($sformatf("BIST_FAIL1 reads %h, bits 14:8 set", fail_high));
    if ({fail_high[7:0], fail_low} != expected)
      bench_fail($sformatf("BIST fail bits %h, expected %h", {fail_high[7:0], fail_low}, expected));
    if (expect_fault && finished - started > 3072 + 700)
      bench_fail($sformatf("BIST took %0d cycles, so the second start restarted it", finished - started));
    expect_register(REG_STATUS, 16'h0007, {13'b0, expected != 0, 2'b10}, "BIST done");

    // return to functional mode on good memories, then run one query of each kind
    if (expect_fault)
      return;
    progress("functional mode after the BIST");
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    mbist_en = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    set_pacing(0, 10, 10, 90, 1, 80);
    intersection_lists(lists, 1'b0);
    send_query(0, 1'b0, 8'hFF, lists, query);
    union_lists(lists);
    send_query(1, 1'b1, 8'hFF, lists, query);
    wait_idle(20000, "queries after the BIST");
  endtask

  // run random traffic
  // draw a random query, kept to a few hundred intersection results and a few thousand union IDs
  function automatic pli_query random_query(bit allow_long);
    pli_list lists[MAX_LANES];
    pli_query query;
    bit union_op;
    int slot;
    for (int attempt = 0; attempt < 20; attempt++) begin
      union_op = rng.chance(30);
      if (union_op)
        union_lists(lists);
      else
        intersection_lists(lists, allow_long);
      slot = rng.below(SLOTS);
      query = make_query(slot, union_op, random_mask(), lists);
      if (query.expected.size() <= (union_op ? 3200 : 400))
        break;
    end
    for (int k = 0; k < MAX_LANES; k++)
      if (query.used[k] && query.lists[k].blocks() > 64)
        long_lists++;
    return query;
  endfunction

  task automatic test_random();
    int total = 0;

    start_engine(1'b0);
    for (int phase = 0; phase < 6; phase++) begin
      random_pacing();
      progress($sformatf("phase %0d: fabric latency %0d to %0d, gaps %0d%%, breq_ready %0d%%, result port mode %0d",
                         phase, u_fabric.latency_min, u_fabric.latency_max, u_fabric.gap_percent,
                         u_fabric.request_ready_percent, u_host.ready_mode));
      for (int i = 0; i < 14; i++) begin
        wait_waiting_below(2);
        u_host.send(random_query(1'b1));
        total++;
        if (rng.chance(10))
          wait_cycles(rng.below(200));
        if (rng.chance(8))
          expect_register(REG_FILL_DROPS, 16'hFFFF, 16'h0, "no fill beat dropped");
      end
      wait_idle(100000, $sformatf("phase %0d", phase));
      progress($sformatf("%0d queries done, %0d result beats, %0d block and %0d skip requests",
                         u_host.completed, u_host.beats, u_fabric.requests_block, u_fabric.requests_skip));
    end
    wait_cycles(50);
    expect_register(REG_STATUS, 16'h01F1, 16'h0, "engine idle");
    expect_register(REG_FILL_DROPS, 16'hFFFF, 16'h0, "no fill beat dropped");
    if (u_host.empty_union_beats != 0)
      progress($sformatf("%0d union beats carried no ID", u_host.empty_union_beats));
    progress($sformatf("%0d lists of more than 64 blocks, up to %0d slots busy at once", long_lists,
                       u_host.most_running));
    progress($sformatf("%0d commands accepted while their slot or union was busy, %0d late requests answered",
                       u_host.waited_for_slot, u_fabric.late_requests));
    if (long_lists == 0 || u_host.most_running < SLOTS)
      bench_fail("random traffic never used a list of more than 64 blocks, or never filled all four slots");
  endtask

  // queue random queries
  task automatic queue_random_queries(int count);
    for (int i = 0; i < count; i++)
      u_host.send(random_query(1'b0));
  endtask

  // queue an empty-mask query that waits through a reset, to be taken in the fourth cycle after it
  task automatic queue_first_command();
    pli_list lists[MAX_LANES];
    pli_query query;
    int slot;
    empty_lists(lists);
    slot = rng.below(SLOTS);
    send_query(slot, rng.chance(50), 8'h00, lists, query);
    first_commands_queued++;
  endtask

  // drop commands that waited through a core reset
  task automatic drop_waiting();
    u_host.waiting.delete();
    images.presented.delete();
    u_host.drop_presented();
  endtask

  // read FILL_DROPS and compare with the allowed counts
  task automatic expect_drops(bit [15:0] first_choice, bit [15:0] second_choice, string what);
    bit [15:0] value;
    read_register(REG_FILL_DROPS, value);
    if (value != first_choice && value != second_choice)
      bench_fail($sformatf("%s: FILL_DROPS reads %0d, expected %0d or %0d", what, value, first_choice, second_choice));
  endtask

  task automatic inject_drops(int count, int spacing);
    for (int i = 0; i < count; i++) begin
      u_fabric.inject_stray(7, 3, rng.chance(50), 1);
      wait_cycles(spacing);
    end
    wait_fabric_quiet();
  endtask

  task automatic test_resets();
    bit [15:0] value;
    bit [15:0] header;
    bit [15:0] data;
    bit [1:0] status;
    bit lost;
    int latency;
    int stray_lane;
    int stray_slot;

    // run from an unknown state with noise on every input, then apply both resets at their minimum
    // The design's assertions hold only from a reset on, so they are off until rst_n has fallen.
    progress("noise from an unknown start state");
    rng = new(64'(seed) * 64'd7919);
    $assertoff(0, dut);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    noise = 1'b1;
    wait_cycles(60);
    queue_first_command();
    check_first_handshake = 1'b1;
    progress("both resets at their minimum length");
    fork
      core_reset(RESET_CYCLES);
      begin
        @(negedge rst_n);
        @(negedge clk);
        $asserton(0, dut);
      end
      begin
        ring_reset(RING_RESET_CYCLES);
        wait_ring_first_edge();
        u_ring.access(1'b0, REG_ID, 16'h0, 1'b1, status, value, lost);
        if (lost || status != DONE)
          bench_fail("ID read whose header arrived at the third ring_clk edge after ring_rst_n rose was not answered");
      end
      begin
        @(negedge clk);
        noise = 1'b0;
      end
    join
    wait_idle(2000, "command in the fourth cycle after rst_n");
    read_register(REG_LANES, value);
    lanes = int'(value);
    images.lanes = lanes;
    expect_register(REG_FILL_DROPS, 16'hFFFF, 16'h0, "no drops after the first reset");
    set_pacing(1, 30, 20, 80, 2, 100);
    queue_random_queries(6);
    wait_idle(60000, "queries after the first reset");

    // pulse rst_n alone in mid-traffic, with a ring read of a core register in flight
    for (int round = 0; round < 3; round++) begin
      progress($sformatf("rst_n alone in mid-traffic, round %0d", round));
      random_pacing();
      queue_random_queries(8);
      wait_cycles(rng.range(100, 600));
      first_fills = 0;
      fork
        begin
          repeat (rng.below(12))
            @(negedge clk);
          core_reset(RESET_CYCLES);
        end
        begin
          do begin
            core_access(1'b0, REG_STATUS, 16'h0, status, value, lost);
          end while (status == RETRY);
        end
        begin
          @(negedge rst_n);
          drop_waiting();
          queue_first_command();
          stray_lane = rng.below(8);
          stray_slot = rng.below(4);
          u_fabric.inject_stray(stray_lane, stray_slot, rng.chance(50), 1);
        end
      join
      wait_idle(2000, "command after the core reset");
      if (first_fills != 1)
        bench_fail("no fill beat was waiting at the fourth cycle after rst_n rose");
      wait_fabric_quiet();
      expect_drops(1, 1, "one stray beat after the core reset");
      queue_random_queries(4);
      wait_idle(60000, "queries after the core reset");
      write_register(REG_CONTROL, 16'h0002);
    end

    // pulse ring_rst_n alone during a read, with queries running on
    progress("ring_rst_n alone during a read");
    set_pacing(1, 30, 20, 80, 2, 100);
    wait_cycles(40);
    inject_drops(2, 3);
    queue_random_queries(6);
    u_ring.access(1'b0, REG_FILL_DROPS, 16'h0, 1'b0, status, value, lost);
    fork
      ring_reset(RING_RESET_CYCLES);
      begin
        @(negedge ring_rst_n);
        @(negedge ring_clk);
        u_ring.access(1'b0, REG_ID, 16'h0, 1'b1, status, value, lost);
        if (!lost)
          bench_fail("a frame sent during the ring reset came back");
      end
    join

    // send a header at the second edge, which the node must not take, then read
    @(negedge ring_clk);
    u_ring.frame(ring_header(1'b0, 0, NONE, REG_ID), 16'h0, 1'b1, header, data, lost, latency, 1'b1);
    if (!lost)
      bench_fail($sformatf("header sampled at the second ring_clk edge after ring_rst_n rose came back as %h %h",
                           header, data));
    u_ring.access(1'b0, REG_FILL_DROPS, 16'h0, 1'b1, status, value, lost);
    if (lost || status == NONE || status == ERROR)
      bench_fail($sformatf("read after the ring reset answered status %0d", status));
    expect_drops(2, 2, "drops across a ring reset");
    wait_idle(60000, "queries across the ring reset");

    // pulse ring_rst_n alone after a write was taken, which must not repeat the write
    progress("ring_rst_n alone after a write");
    queue_random_queries(4);
    write_register(REG_CONTROL, 16'h0002);
    ring_reset(RING_RESET_CYCLES);
    inject_drops(3, 25);
    expect_drops(3, 5, "clear taken before a ring reset, then three drops");
    wait_idle(60000, "queries across the second ring reset");
    write_register(REG_CONTROL, 16'h0002);

    // pulse both resets in mid-traffic
    for (int round = 0; round < 2; round++) begin
      progress($sformatf("both resets in mid-traffic, round %0d", round));
      random_pacing();
      queue_random_queries(8);
      wait_cycles(rng.range(100, 500));
      fork
        begin
          ring_access(1'b0, REG_STATUS, 16'h0, value, status);
        end
        begin
          repeat (rng.below(20))
            @(negedge clk);
          fork
            core_reset(RESET_CYCLES);
            begin
              ring_reset(RING_RESET_CYCLES);
              wait_ring_first_edge();
              u_ring.access(1'b0, REG_ID, 16'h0, 1'b1, status, value, lost);
              if (lost || status != DONE)
                bench_fail("ID read at the third ring_clk edge after both resets was not answered");
            end
          join
        end
        begin
          @(negedge rst_n);
          drop_waiting();
          queue_first_command();
        end
      join
      wait_idle(2000, "command after both resets");
      expect_register(REG_FILL_DROPS, 16'hFFFF, 16'h0, "no drops after both resets");
      queue_random_queries(4);
      wait_idle(60000, "queries after both resets");
    end
  endtask

  // pulse rst_n in each cycle of a ring access
  task automatic sweep_write(int offset);
    bit [1:0] status;
    bit [15:0] value;
    bit lost;
    int frames_before = u_ring.frames;
    bit reset_started = 1'b0;

    fork
      begin
        // resend on Retry only until the reset starts
        do begin
          core_access(1'b1, REG_CONTROL, 16'h0002, status, value, lost);
        end while (status == RETRY && !reset_started);
      end
      begin
        while (u_ring.frames == frames_before)
          @(negedge clk);
        repeat (offset)
          @(negedge clk);
        reset_started = 1'b1;
        drop_waiting();
        queue_first_command();
        core_reset(RESET_CYCLES);
      end
    join
    wait_idle(2000, "command after the core reset");
    inject_drops(4, 20);
    expect_drops(4, 4, $sformatf("write with rst_n pulsed %0d cycles after its frame", offset));
  endtask

  task automatic sweep_read(int offset, bit [15:0] previous_drops);
    bit [1:0] status;
    bit [15:0] value;
    bit lost;
    int frames_before = u_ring.frames;
    bit reset_over = 1'b0;
    bit sent_after;

    fork
      begin
        forever begin
          sent_after = reset_over;
          core_access(1'b0, REG_FILL_DROPS, 16'h0, status, value, lost);
          if (status == DONE && sent_after) begin
            if (value != 0)
              bench_fail($sformatf("read with rst_n pulsed %0d cycles after its frame: %0d after the reset, expected 0",
                                   offset, value));
            break;
          end
          if (status == DONE && value != previous_drops && value != 0)
            bench_fail($sformatf("read with rst_n pulsed %0d cycles after its frame: %0d, expected %0d or 0",
                                 offset, value, previous_drops));
        end
      end
      begin
        while (u_ring.frames == frames_before)
          @(negedge clk);
        repeat (offset)
          @(negedge clk);
        drop_waiting();
        queue_first_command();
        core_reset(RESET_CYCLES);
        reset_over = 1'b1;
      end
    join
    wait_idle(2000, "command after the core reset");
  endtask

  task automatic test_reset_sweep();
    int sweep_cycles;
    longint started;
    bit [15:0] value;
    start_engine(1'b0);
    check_first_handshake = 1'b1;

    // time one read from its first frame to Done, and sweep a little past it
    started = cycle;
    read_register(REG_FILL_DROPS, value);
    sweep_cycles = int'(u_ring.answered_at - started) + 8;
    progress($sformatf("a read takes %0d cycles from its first frame to Done", u_ring.answered_at - started));
    progress($sformatf("rst_n pulse at each of %0d cycles of a ring write and a ring read", sweep_cycles));
    for (int offset = 0; offset < sweep_cycles; offset++) begin
      sweep_write(offset);
      sweep_read(offset, 4);
      if (offset % 8 == 7)
        progress($sformatf("offsets up to %0d done", offset));
    end
  endtask

  // run the directed cases
  task automatic review_unions();
    pli_list lists[MAX_LANES];
    pli_query query;
    id_t ids[$];

    progress("unions of very unequal lists");
    empty_lists(lists);
    ids = '{32'd3, 32'd7};
    lists[0] = list_of(ids);
    make_stride(ids, 1, 1, 1000);
    lists[1] = list_of(ids);
    send_query(0, 1'b1, 8'h03, lists, query);
    empty_lists(lists);
    ids = '{32'd5000};
    lists[3] = list_of(ids);
    make_stride(ids, 2, 2, 3000);
    lists[6] = list_of(ids);
    ids = '{32'd1};
    lists[7] = list_of(ids);
    send_query(1, 1'b1, 8'hFF, lists, query);
    wait_idle(20000, "unequal unions");

    progress("union and intersection whose masks leave lanes out");
    for (int k = 0; k < MAX_LANES; k++) begin
      random_ids(ids, 200, 100 * k, 5);
      lists[k] = list_of(ids);
    end
    send_query(2, 1'b1, 8'b1010_0101, lists, query);
    send_query(3, 1'b0, 8'b0100_0010, lists, query);
    wait_idle(20000, "masked queries");

    progress("empty masks");
    send_query(0, 1'b1, 8'h00, lists, query);
    send_query(1, 1'b0, 8'h00, lists, query);
    wait_idle(2000, "empty-mask queries");

    progress("queries on empty lists and on IDs 0 and FFFFFFFF");
    empty_lists(lists);
    send_query(2, 1'b1, 8'hFF, lists, query);
    send_query(3, 1'b0, 8'hFF, lists, query);
    ids = '{32'd0, 32'd9, 32'hFFFF_FFFE, 32'hFFFF_FFFF};
    lists[0] = list_of(ids);
    ids = '{32'd0, 32'd8, 32'd9, 32'hFFFF_FFFF};
    lists[4] = list_of(ids);
    send_query(0, 1'b1, 8'h11, lists, query);
    send_query(1, 1'b0, 8'h11, lists, query);
    send_query(2, 1'b0, 8'h10, lists, query);
    send_query(3, 1'b0, 8'h13, lists, query);
    wait_idle(5000, "edge lists");
  endtask

  task automatic review_width32();
    pli_list lists[MAX_LANES];
    pli_query query;
    id_t ids[$];

    progress("union and intersection at width 32");
    empty_lists(lists);
    for (int k = 0; k < MAX_LANES; k++) begin
      random_ids(ids, 300, k, 50);
      lists[k] = list_of(ids, 32);
    end
    ids = '{32'd17, 32'h8000_0100, 32'hF000_0000};
    lists[5] = list_of(ids);
    send_query(0, 1'b1, 8'hFF, lists, query);
    random_ids(ids, 400, 0, 3);
    for (int k = 0; k < MAX_LANES; k++)
      lists[k] = list_of(ids, k < 4 ? 32 : 17);
    send_query(1, 1'b0, 8'hFF, lists, query);
    wait_idle(20000, "width 32 queries");
  endtask

  task automatic review_long_list();
    pli_list lists[MAX_LANES];
    pli_query query;
    id_t ids[$];
    id_t sparse[$];

    progress("intersections with lists of more than 64 blocks");
    empty_lists(lists);
    random_ids(ids, 70 * BLOCK_IDS + 11, 1000, 4);
    lists[2] = list_of(ids);
    for (int i = 0; i < 24; i++)
      sparse.push_back(ids[rng.below(ids.size())]);
    sparse.sort();
    sparse = sparse.unique();
    sparse.push_back(ids[$]);
    sparse.push_back(ids[$] + 5);
    lists[5] = list_of(sparse);
    send_query(0, 1'b0, 8'b0010_0100, lists, query);
    sparse.delete();
    for (int i = 0; i < ids.size(); i += 53)
      sparse.push_back(ids[i]);
    lists[6] = list_of(sparse, 9);
    send_query(1, 1'b0, 8'b0100_0100, lists, query);
    wait_idle(60000, "long-list intersections");
  endtask

  // Each partner ID is the last ID of a block that the lane reaches only by skipping, so the lane must stop at
  // that block and not at the next one.
  task automatic review_block_edges();
    pli_list lists[MAX_LANES];
    pli_query query;
    id_t ids[$];
    id_t partner[$];
    int other;

    progress("candidates equal to the last ID of a skipped block, in every lane");
    set_pacing(0, 6, 0, 100, 0, 100);
    for (int k = 0; k < MAX_LANES; k++) begin
      other = (k + 1) % MAX_LANES;
      empty_lists(lists);
      random_ids(ids, 12 * BLOCK_IDS + 40, 5000 * k, 6);
      lists[k] = list_of(ids, 1 + 3 * k);
      partner = '{ids[3 * BLOCK_IDS - 1], ids[6 * BLOCK_IDS - 1], ids[7 * BLOCK_IDS - 1], ids[11 * BLOCK_IDS - 1],
                  ids[$] + 7};
      lists[other] = list_of(partner);
      send_query(k % SLOTS, 1'b0, 8'(1 << k) | 8'(1 << other), lists, query);
    end
    wait_idle(30000, "block-edge intersections");
  endtask

  task automatic review_drops();
    pli_list lists[MAX_LANES];
    pli_query query;
    int stray_lane;

    progress("fill beats that no request asked for");
    write_register(REG_CONTROL, 16'h0002);
    wait_cycles(40);
    expect_register(REG_FILL_DROPS, 16'hFFFF, 16'h0, "FILL_DROPS cleared");
    set_pacing(0, 10, 10, 90, 0, 100);
    intersection_lists(lists, 1'b0);
    send_query(0, 1'b0, 8'hFF, lists, query);
    union_lists(lists);
    send_query(1, 1'b1, 8'hFF, lists, query);
    for (int i = 0; i < 6; i++) begin
      stray_lane = rng.below(8);
      u_fabric.inject_stray(stray_lane, 2 + (i % 2), 1'(i % 2), 1 + (i % 3));
    end
    wait_fabric_quiet();
    wait_idle(20000, "queries beside stray beats");
    expect_register(REG_FILL_DROPS, 16'hFFFF, 16'd12, "12 stray beats counted");
    write_register(REG_CONTROL, 16'h0002);
    wait_cycles(40);
    expect_register(REG_FILL_DROPS, 16'hFFFF, 16'h0, "FILL_DROPS cleared again");
  endtask

  task automatic review_slot_reuse();
    pli_list lists[MAX_LANES];
    pli_query first;
    pli_query second;
    pli_query third;
    pli_query fourth;
    id_t ids[$];
    int in_flight;
    longint released;

    progress("slot reuse with a prefetch in flight, and a full command buffer");
    set_pacing(0, 4, 0, 100, 0, 100);

    // answer lane 0's skip entries and first block at once and every later block late
    u_fabric.slow_slot = 2;
    u_fabric.slow_lane = 0;
    u_fabric.slow_after = 2;
    u_fabric.slow_seen = 0;
    u_fabric.slow_latency = 400;
    empty_lists(lists);
    make_stride(ids, 11, 1, 3000);
    lists[0] = list_of(ids, 2);
    ids = '{32'd15};
    lists[1] = list_of(ids);
    send_query(2, 1'b0, 8'h03, lists, first);

    // queue the next query for the slot, which the host sends once it has taken the first one's res_last
    empty_lists(lists);
    random_ids(ids, 300, 5, 7);
    lists[1] = list_of(ids);
    lists[0] = list_of(ids);
    send_query(2, 1'b1, 8'h03, lists, second);
    while (!first.finished)
      @(negedge clk);

    // hold slot 2's answers, so that its lanes stay busy, and queue two commands for free slots behind
    u_fabric.hold_slots[2] = 1'b1;
    in_flight = u_fabric.outstanding(2);
    progress($sformatf("first query done with %0d requests of slot 2 unanswered", in_flight));
    if (in_flight == 0)
      bench_fail("slot reuse: no request was in flight when the first query ended, so the case was not reached");
    matching_lists(lists, 40);
    send_query(0, 1'b0, 8'hFF, lists, third);
    send_query(1, 1'b0, 8'h0F, lists, fourth);
    wait_cycles(80);

    // expect two commands in the buffer, neither started, and the third one held at the port
    if (!u_host.taken(second))
      bench_fail("slot reuse: the command for slot 2 was not accepted into the port buffer after its res_last");
    else if (second.accepted_at - first.done_at > 4)
      bench_fail($sformatf("slot reuse: the command for slot 2 was accepted %0d cycles after res_last, with the buffer empty",
                           second.accepted_at - first.done_at));
    if (!u_host.taken(third))
      bench_fail("full buffer: the command behind the waiting one was not accepted into the port buffer");
    if (u_host.taken(fourth))
      bench_fail($sformatf("full buffer: a third command was accepted in cycle %0d while two waited", fourth.accepted_at));
    else if (u_host.presented != fourth || qcmd_ready !== 1'b0)
      bench_fail($sformatf("full buffer: qcmd_ready is %b with the third command presented", qcmd_ready));
    if (second.first_at >= 0 || third.first_at >= 0)
      bench_fail("full buffer: a command in the port buffer returned results while slot 2's lanes were busy");
    progress($sformatf("command for slot 2 accepted %0d cycles after res_last, buffer full and qcmd_ready low",
                       second.accepted_at - first.done_at));

    // release the answers and let all three run
    u_fabric.hold_slots[2] = 1'b0;
    u_fabric.slow_slot = -1;
    released = cycle;
    wait_idle(20000, "slot reuse");
    progress($sformatf("second query's first beat %0d cycles after the answers were released, third command accepted after %0d",
                       second.first_at - released, fourth.accepted_at - released));
    expect_register(REG_FILL_DROPS, 16'hFFFF, 16'h0, "answers that reached slot 2 after its stop were counted as drops");
  endtask

  task automatic review_busy_slot();
    pli_list lists[MAX_LANES];
    pli_query query;
    id_t ids[$];

    progress("commands for a busy slot and a second union wait");
    set_pacing(0, 6, 0, 100, 2, 100);
    for (int k = 0; k < MAX_LANES; k++) begin
      random_ids(ids, 150, k, 9);
      lists[k] = list_of(ids);
    end
    send_query(3, 1'b1, 8'hFF, lists, query);
    send_query(3, 1'b0, 8'h0F, lists, query);
    send_query(1, 1'b1, 8'hF0, lists, query);
    send_query(0, 1'b0, 8'h3C, lists, query);
    wait_idle(30000, "commands behind a busy slot");
  endtask

  task automatic review_mixed_backpressure();
    pli_list lists[MAX_LANES];
    pli_query query;
    id_t ids[$];

    progress("one union and three matching intersections, result port not ready in bursts");
    set_pacing(0, 6, 0, 100, 2, 100);
    u_host.burst_max = 20;
    for (int k = 0; k < MAX_LANES; k++) begin
      make_stride(ids, 7 + k, 8, 500);
      lists[k] = list_of(ids);
    end
    send_query(0, 1'b1, 8'hFF, lists, query);
    for (int s = 1; s < SLOTS; s++) begin
      matching_lists(lists, 150);
      send_query(s, 1'b0, 8'hFF, lists, query);
    end
    wait_idle(40000, "union beside matching intersections");
  endtask

  task automatic review_status();
    pli_list lists[MAX_LANES];
    pli_query query;
    id_t ids[$];

    progress("STATUS while results are held");
    set_pacing(0, 4, 0, 100, 3, 0);
    for (int k = 0; k < MAX_LANES; k++) begin
      random_ids(ids, 60, k, 4);
      lists[k] = list_of(ids);
    end
    send_query(1, 1'b1, 8'hFF, lists, query);
    send_query(2, 1'b0, 8'h01, lists, query);
    wait_cycles(300);

    // expect a beat on the port, because valid never waits for ready
    if (res_valid !== 1'b1)
      bench_fail("no result beat presented after 300 cycles with res_ready held low");
    expect_register(REG_STATUS, 16'h01F0, 16'h0160, "slots 1 and 2 busy, union running");
    u_host.ready_mode = 0;
    wait_idle(10000, "held queries");
    wait_cycles(50);
    expect_register(REG_STATUS, 16'h01F7, 16'h0, "engine idle");
  endtask

  // Run the even, interleaved union of the workload in the other slots too, because a lane's stream logic is
  // built once for each slot.
  task automatic review_union_rates();
    pli_list lists[MAX_LANES];
    pli_query query;
    id_t ids[$];
    longint ids_before;
    longint rate;

    set_pacing(2, 6, 0, 100, 0, 100);
    for (int s = 1; s < SLOTS; s++) begin
      progress($sformatf("union of eight interleaved lists in slot %0d", s));
      for (int k = 0; k < MAX_LANES; k++) begin
        make_stride(ids, 4096 * s + k, 8, 1200);
        lists[k] = list_of(ids);
      end
      ids_before = u_host.union_ids;
      send_query(s, 1'b1, 8'hFF, lists, query);
      while (u_host.union_ids == ids_before)
        @(negedge clk);
      wait_cycles(MEASURE_WARMUP);
      ids_before = u_host.union_ids;
      wait_cycles(RATE_WINDOW);
      rate = (u_host.union_ids - ids_before) * 1000 / longint'(RATE_WINDOW);
      progress($sformatf("%0d union IDs per 1000 cycles in slot %0d", rate, s));
      if (query.finished)
        bench_fail($sformatf("the union in slot %0d ended inside its measuring window", s));
      if (rate < 8000)
        bench_fail($sformatf("interleaved union in slot %0d gave %0d IDs per 1000 cycles, below eight a cycle", s,
                             rate));
      wait_idle(10000, "interleaved union");
    end
  endtask

  task automatic review_ring();
    bit [15:0] header;
    bit [15:0] data;
    bit [1:0] status;
    bit lost;
    int latency;

    progress("ring forwarding and unused addresses");
    for (int hop = 1; hop < 16; hop += 7) begin
      u_ring.frame(ring_header(1'b0, hop, NONE, REG_ID), 16'hA5C3, 1'b0, header, data, lost, latency);
      if (lost || header != ring_header(1'b0, hop - 1, NONE, REG_ID) || data != 16'hA5C3 || latency != 1)
        bench_fail($sformatf("frame with hop %0d came back as %h %h after %0d cycles", hop, header, data, latency));
    end
    u_ring.frame(ring_header(1'b1, 0, DONE, REG_CONTROL), 16'h0002, 1'b0, header, data, lost, latency);
    if (lost || header != ring_header(1'b1, 0, DONE, REG_CONTROL) || data != 16'h0002 || latency != 1)
      bench_fail($sformatf("answered frame came back as %h %h after %0d cycles", header, data, latency));
    u_ring.frame(ring_header(1'b0, 0, ERROR, REG_STATUS), 16'h1234, 1'b0, header, data, lost, latency);
    if (lost || header != ring_header(1'b0, 0, ERROR, REG_STATUS) || data != 16'h1234)
      bench_fail($sformatf("answered read came back as %h %h", header, data));
    expect_register(8'h07, 16'hFFFF, 16'h0, "unused address 07");
    expect_register(8'hFF, 16'hFFFF, 16'h0, "unused address FF");
    write_register(8'h40, 16'hFFFF);
    expect_register(REG_LANES, 16'hFFFF, 16'(lanes), "LANES");
    write_register(REG_CONTROL, 16'h0001);
    wait_cycles(200);
    expect_register(REG_STATUS, 16'h0007, 16'h0, "no BIST started outside the mbist mode");
    progress($sformatf("a frame for this engine comes back after %0d ring_clk cycles", u_ring.owned_latency));

    // hold rst_n low, so that core registers answer Error and ID still answers
    progress("ring accesses with rst_n held low");
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(20);
    for (int i = 0; i < 3; i++) begin
      core_access(1'b0, REG_STATUS, 16'h0, status, data, lost);
      core_access(1'b0, REG_FILL_DROPS, 16'h0, status, data, lost);
      core_access(1'b1, REG_CONTROL, 16'h0002, status, data, lost);
      u_ring.access(1'b0, REG_ID, 16'h0, 1'b0, status, data, lost);
    end
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(4);
    expect_register(REG_STATUS, 16'h01F7, 16'h0, "STATUS after the reset");
  endtask

  // Start each query on idle lanes, so that every lane of its mask sends its window request in the same cycle.
  // The arbiter must grant them in ascending lane order from the lane above the one that it served last.
  task automatic review_request_order();
    pli_list lists[MAX_LANES];
    pli_query query;
    bit [7:0] masks[4] = '{8'hFF, 8'b0101_1010, 8'b1000_0011, 8'b0011_1100};
    int expected[$];
    int last;

    progress("window requests of several lanes in one cycle");
    set_pacing(30, 40, 0, 100, 0, 100);
    for (int i = 0; i < 4; i++) begin
      wait_idle(20000, "queries ahead of the request order case");
      wait_fabric_quiet();
      wait_cycles(20);

      // expect the mask's lanes from the one above the lane served last, wrapping at lane 7
      last = last_breq_lane < 0 ? MAX_LANES - 1 : last_breq_lane;
      expected.delete();
      for (int step = 1; step <= MAX_LANES; step++)
        if (masks[i][(last + step) % MAX_LANES])
          expected.push_back((last + step) % MAX_LANES);

      breq_log.delete();
      breq_kind_log.delete();
      order_log = 1'b1;
      matching_lists(lists, 30);
      send_query(i, 1'b0, masks[i], lists, query);
      while (breq_log.size() < expected.size())
        @(negedge clk);
      order_log = 1'b0;
      foreach (expected[j])
        if (breq_kind_log[j] != {1'b1, 2'(i), 3'(expected[j])})
          bench_fail($sformatf("window requests of mask %h in one cycle: request %0d is lane %0d, slot %0d, kind %0d, expected the window request of lane %0d after lane %0d was served last",
                               masks[i], j, breq_kind_log[j][2:0], breq_kind_log[j][4:3], breq_kind_log[j][5],
                               expected[j], last));
      progress($sformatf("mask %h: window requests granted from lane %0d up, after lane %0d", masks[i], expected[0],
                         last));
    end
    wait_idle(20000, "request order queries");
  endtask

  // Hold the result port while a union and two matching intersections run, so that union beats and matches wait
  // together, and add the last beat of an empty-mask query. Expect the port to take the three sources in turn. A
  // write of 1 to CONTROL bit 0 meanwhile must leave the queries alone, because the mode is func.
  function automatic int beat_source(int slot);
    return slot == 0 ? 0 : slot == 3 ? 2 : 1;
  endfunction

  task automatic review_result_order();
    pli_list lists[MAX_LANES];
    pli_query query;
    id_t ids[$];
    longint union_before;
    longint matches_before;
    string source_names[3] = '{"union", "intersection", "empty-mask"};
    int empty_at;

    progress("union beats, matches and an empty-mask beat waiting together at the result port");
    set_pacing(0, 4, 0, 100, 0, 100);
    for (int k = 0; k < MAX_LANES; k++) begin
      make_stride(ids, 9 + k, 8, 2000);
      lists[k] = list_of(ids);
    end
    send_query(0, 1'b1, 8'hFF, lists, query);
    for (int s = 1; s < 3; s++) begin
      matching_lists(lists, 400);
      send_query(s, 1'b0, 8'hFF, lists, query);
    end

    // wait for both kinds of beat, then hold the port and queue the empty-mask query
    union_before = u_host.union_ids;
    matches_before = u_host.match_beats;
    while (u_host.union_ids == union_before || u_host.match_beats == matches_before)
      @(negedge clk);
    u_host.ready_mode = 3;
    send_query(3, 1'b0, 8'h00, lists, query);
    wait_cycles(200);

    // start the BIST outside its mode while the queries run
    write_register(REG_CONTROL, 16'h0001);
    expect_register(REG_STATUS, 16'h01F7, 16'h01F0, "BIST start in func while four queries run");

    // Skip the two beats that the port buffer took while the port was held, which the arbiter may have
    // granted before every source had a beat.
    result_log.delete();
    order_log = 1'b1;
    u_host.ready_mode = 0;
    while (result_log.size() < 12)
      @(negedge clk);
    order_log = 1'b0;
    empty_at = -1;
    for (int i = 2; i < 12; i++) begin
      if (beat_source(result_log[i]) == 2)
        empty_at = i;
      if (beat_source(result_log[i]) == beat_source(result_log[i - 1]))
        bench_fail($sformatf("result beats %0d and %0d after the port opened are both %s beats (slots %0d and %0d), while another source waited",
                             i - 1, i, source_names[beat_source(result_log[i])], result_log[i - 1], result_log[i]));
    end
    if (empty_at < 2 || empty_at > 4)
      bench_fail($sformatf("the waiting empty-mask beat left as beat %0d after the port opened, not among the first three granted",
                           empty_at));
    progress($sformatf("sources taken in turn once the port opened, the empty-mask beat as beat %0d", empty_at));
    wait_idle(20000, "union beside matches at the result port");
    wait_cycles(50);
    expect_register(REG_STATUS, 16'h01F7, 16'h0, "no BIST after a start in func");
  endtask

  // Drop stray beats in one lane, one a cycle, and clear and read FILL_DROPS on the way. Beats taken well before
  // the clear must be gone and later ones counted, and a read must return the count of the cycle in which its
  // access started, not of its Done answer.
  localparam int STRAY_STREAM = 400;
  localparam int DROP_SLACK = 30;
  localparam int READ_PAUSE = 80;

  function automatic int beats_after(longint after);
    int count = 0;
    foreach (fill_log[i])
      count += fill_log[i] > after;
    return count;
  endfunction

  task automatic review_register_meets();
    bit [15:0] value;
    bit [15:0] at_access;
    bit [15:0] final_count;
    bit [1:0] status;
    bit lost;
    longint write_sent;
    longint last_retry;

    progress("FILL_DROPS cleared and read while beats are dropped");
    set_pacing(0, 4, 0, 100, 0, 100);
    wait_idle(20000, "queries ahead of the FILL_DROPS case");
    wait_fabric_quiet();
    write_register(REG_CONTROL, 16'h0002);
    wait_cycles(40);
    expect_register(REG_FILL_DROPS, 16'hFFFF, 16'h0, "FILL_DROPS cleared before the stray beats");

    fill_log.delete();
    order_log = 1'b1;
    for (int i = 0; i < STRAY_STREAM; i++)
      u_fabric.inject_stray(7, 3, 1'b0, 1);
    while (fill_log.size() < 40)
      @(negedge clk);

    // clear, then read with a long pause after each Retry
    write_sent = cycle;
    write_register(REG_CONTROL, 16'h0002);
    last_retry = cycle;
    forever begin
      core_access(1'b0, REG_FILL_DROPS, 16'h0, status, value, lost);
      if (status != RETRY)
        break;
      last_retry = cycle;
      wait_cycles(READ_PAUSE);
    end
    at_access = value;
    if (lost || status != DONE)
      bench_fail($sformatf("read of FILL_DROPS beside the stray beats ended with status %0d", status));
    wait_fabric_quiet();
    wait_cycles(DROP_SLACK);
    order_log = 1'b0;
    read_register(REG_FILL_DROPS, final_count);
    progress($sformatf("%0d stray beats, clear sent after %0d: read %0d at its access, %0d at the end, %0d to %0d allowed",
                       fill_log.size(), STRAY_STREAM - beats_after(write_sent), at_access, final_count,
                       beats_after(last_retry), beats_after(write_sent - DROP_SLACK)));

    // compare with the beats taken at the port
    if (fill_log.size() != STRAY_STREAM)
      bench_fail($sformatf("testbench: %0d of %0d stray beats taken", fill_log.size(), STRAY_STREAM));
    if (int'(final_count) > beats_after(write_sent - DROP_SLACK))
      bench_fail($sformatf("FILL_DROPS reads %0d after the clear, more than the %0d beats taken after it was sent",
                           final_count, beats_after(write_sent - DROP_SLACK)));
    if (int'(final_count) < beats_after(last_retry))
      bench_fail($sformatf("FILL_DROPS reads %0d, fewer than the %0d beats taken after the read that followed the clear",
                           final_count, beats_after(last_retry)));
    if (int'(at_access) + beats_after(last_retry + DROP_SLACK) > int'(final_count))
      bench_fail($sformatf("read of FILL_DROPS answered %0d, which counts beats taken after its access started (%0d at the end, %0d taken after the access)",
                           at_access, final_count, beats_after(last_retry + DROP_SLACK)));
    write_register(REG_CONTROL, 16'h0002);
  endtask

  task automatic test_review();
    start_engine(1'b0);
    set_pacing(0, 8, 5, 90, 1, 85);
    review_ring();
    set_pacing(0, 8, 5, 90, 1, 85);
    review_unions();
    review_width32();
    review_block_edges();
    review_long_list();
    review_drops();
    review_register_meets();
    review_slot_reuse();
    review_busy_slot();
    review_mixed_backpressure();
    review_status();
    review_union_rates();
    review_request_order();
    review_result_order();
  endtask

  // select and run the test
  initial begin
    string name;

    images = new();
    u_host.images = images;
    u_fabric.images = images;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    rng = new(64'(seed));
    u_host.rng = new(64'(seed) + 64'd101);
    u_fabric.rng = new(64'(seed) + 64'd202);
    u_fabric.stray_rng = new(64'(seed) + 64'd303);
    case (name)
      "workload": watchdog_cycles = 60000;
      "mbist", "mbist_fault": watchdog_cycles = 30000;
      "random": watchdog_cycles = 150000;
      "resets": watchdog_cycles = 200000;
      "reset_sweep": watchdog_cycles = 200000;
      "review": watchdog_cycles = 200000;
      default: watchdog_cycles = 1000;
    endcase
    test_name = name;
    $display("[0] %s: seed %0d, clk period %0.4f ns", name, seed, period_ns);

    case (name)
      "workload": test_workload();
      "mbist": test_mbist(1'b0);
      "mbist_fault": test_mbist(1'b1);
      "random": test_random();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "review": test_review();
      default: bench_fail($sformatf("unknown test %s", name));
    endcase

    wait_cycles(10);
    if (first_commands != first_commands_queued)
      bench_fail($sformatf("%0d commands waited through a reset, %0d were seen in the fourth cycle after it",
                           first_commands_queued, first_commands));
    if (!u_host.idle())
      bench_fail($sformatf("queries left at the end;%s", u_host.pending()));
    progress($sformatf("%0d queries, %0d result beats, %0d fill beats, %0d ring frames", u_host.completed,
                       u_host.beats, u_fabric.beats_sent, u_ring.frames));
    progress($sformatf("%0d cycles with an unknown control output", unknown_cycles));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", name, errors);
    $finish;
  end

endmodule

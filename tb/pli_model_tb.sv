// Reference model self-test

module pli_model_tb;
  import pli_model_pkg::*;

  int errors = 0;
  int checks = 0;

  task automatic expect_true(bit condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("BENCH FAIL model: %s", what);
      $error("model: %s", what);
    end
  endtask

  // compare one encoded list with typed-in skip entries and words
  task automatic expect_encoding(string name, id_t ids[$], int min_width, bit [63:0] skip[$], bit [127:0] words[$],
                                 int skip_size, int word_count);
    pli_list list = encode_list(ids, min_width);
    expect_true(list.skip.size() == skip_size, $sformatf("%s: %0d skip entries, expected %0d", name, list.skip.size(), skip_size));
    expect_true(list.words.size() == word_count, $sformatf("%s: %0d words, expected %0d", name, list.words.size(), word_count));
    foreach (skip[e])
      expect_true(list.skip[e] == skip[e], $sformatf("%s: entry %0d is %h, expected %h", name, e, list.skip[e], skip[e]));
    foreach (words[i])
      expect_true(list.words[i] == words[i], $sformatf("%s: word %0d is %h, expected %h", name, i, list.words[i], words[i]));
  endtask

  // decode a list and compare with the IDs it was built from
  task automatic expect_round_trip(string name, pli_list list);
    id_t decoded[$];
    string problem;
    int failed = decode_list(list, decoded, problem);
    expect_true(failed == 0, $sformatf("%s: %s", name, problem));
    expect_true(decoded == list.ids, $sformatf("%s: decoded %0d IDs, built from %0d", name, decoded.size(), list.ids.size()));
  endtask

  function automatic bit same_ids(id_t seen[$], id_t expected[$]);
    return seen == expected;
  endfunction

  // feed a beat stream to a query's checker
  function automatic string run_beats(pli_query query, bit [255:0] ids[$], bit [7:0] masks[$], bit lasts[$]);
    string reason = "";
    foreach (ids[b]) begin
      reason = query.check_beat(ids[b], masks[b], lasts[b]);
      if (reason != "")
        return reason;
    end
    if (!query.finished)
      return "no last beat";
    return "";
  endfunction

  function automatic pli_query make_query(bit union_op, bit [7:0] mask, id_t a[$], id_t b[$], id_t c[$], int lanes = 8);
    pli_list lists[MAX_LANES];
    id_t none[$];
    for (int k = 0; k < MAX_LANES; k++)
      lists[k] = encode_list(none);
    lists[0] = encode_list(a);
    lists[1] = encode_list(b);
    lists[2] = encode_list(c);
    make_query = new(0, 0, union_op, mask, lists, lanes);
  endfunction

  initial begin
    id_t ids[$];
    id_t other[$];
    id_t none[$];
    bit [63:0] skip[$];
    bit [127:0] words[$];
    pli_list list;
    pli_query query;
    pli_rng rng;
    bit [255:0] beat_ids[$];
    bit [7:0] beat_masks[$];
    bit beat_lasts[$];
    string reason;
    bit [63:0] no_entries[$];
    bit [127:0] no_words[$];
    int count;
    id_t first;
    int step;
    int failed;
    id_t decoded[$];
    string problem;
    pli_list lists[MAX_LANES];
    int seen[id_t];
    bit [7:0] mask;
    int members;
    id_t counted_and[$];
    id_t counted_or[$];

    rng = new(64'd7);

    $display("model: encoding against typed-in values");
    ids = '{32'd3, 32'd7, 32'd20};
    expect_encoding("three IDs", ids, 1, '{64'h0310_0000_0000_0014, 64'h0}, '{128'hD43, 128'h0, 128'h0, 128'h0}, 64, 4);
    expect_encoding("three IDs at width 32", ids, 32, '{64'h0380_0000_0000_0014},
                    '{128'h0000_0000_0000_0000_0000_000D_0000_0004_0000_0003}, 64, 32);
    ids = '{32'd17, 32'd50};
    expect_encoding("width 6", ids, 1, '{64'h0218_0000_0000_0032}, '{128'h851}, 64, 6);
    ids = '{32'd0, 32'd1};
    expect_encoding("ID 0", ids, 1, '{64'h0204_0000_0000_0001}, '{128'h2, 128'h0}, 64, 2);
    ids = '{32'hFFFF_FFFF};
    expect_encoding("largest ID", ids, 1, '{64'h0180_0000_FFFF_FFFF}, '{128'hFFFF_FFFF}, 64, 32);
    make_stride(ids, 1, 1, 130);
    expect_encoding("two blocks", ids, 1, '{64'h8004_0000_0000_0080, 64'h0204_0002_0000_0082, 64'h0},
                    '{{128{1'b1}}, 128'h0, 128'h3, 128'h0}, 64, 4);
    expect_encoding("empty", none, 1, '{64'h0}, no_words, 64, 0);
    make_stride(ids, 3, 3, 63 * 128);
    expect_encoding("63 blocks", ids, 1, no_entries, no_words, 64, 63 * 2);
    make_stride(ids, 3, 3, 64 * 128);
    expect_encoding("64 blocks", ids, 1, no_entries, no_words, 128, 64 * 2);
    make_stride(ids, 3, 3, 64 * 128 + 1);
    expect_encoding("64 blocks and one ID", ids, 1, no_entries, no_words, 128, 65 * 2);

    $display("model: fill beats");
    make_stride(ids, 1, 1, 130);
    list = encode_list(ids);
    expect_true(skip_beat(list, 0, 0) == {64'h0, 64'h0, 64'h0204_0002_0000_0082, 64'h8004_0000_0000_0080}, "skip beat 0");
    expect_true(skip_beat(list, 0, 15) == 256'h0, "skip beat 15");
    expect_true(block_beat(list, 2, 0) == {128'h0, 128'h3}, "block beat of the second block");
    expect_true(block_beats(1) == 1 && block_beats(16) == 8 && block_beats(17) == 9 && block_beats(32) == 16, "beats of a block");

    $display("model: round trips on random lists");
    for (int trial = 0; trial < 200; trial++) begin
      count = rng.below(4) == 0 ? rng.below(5) : rng.range(1, 700);
      step = 1 << rng.below(31);
      make_random(ids, rng, count, rng.below(1000), step);
      list = encode_list(ids, rng.chance(20) ? rng.range(1, 32) : 1, rng);
      expect_round_trip($sformatf("random list %0d", trial), list);
      for (int b = 0; b < list.blocks(); b++)
        expect_true(list.block_width[b] >= 1 && list.block_width[b] <= 32, $sformatf("random list %0d: width", trial));
    end
    make_random(ids, rng, 70 * 128 + 5, 0, 40);
    list = encode_list(ids, 1, rng);
    expect_round_trip("70 blocks", list);
    expect_true(list.skip.size() == 128 && list.blocks() == 71, "70 blocks: skip area");

    $display("model: a corrupted image is caught");
    make_stride(ids, 10, 7, 300);
    list = encode_list(ids);
    list.words[1][5] = ~list.words[1][5];
    failed = decode_list(list, decoded, problem);
    expect_true(failed != 0 || decoded != list.ids, "flipped bit not seen");

    $display("model: intersection and union");
    ids = '{32'd1, 32'd3, 32'd5, 32'd7};
    other = '{32'd3, 32'd4, 32'd5, 32'd6, 32'd7};
    query = make_query(1'b0, 8'b111, ids, other, '{32'd5, 32'd7, 32'd9});
    expect_true(same_ids(query.expected, '{32'd5, 32'd7}), "intersection of three");
    query = make_query(1'b1, 8'b111, ids, other, '{32'd5, 32'd7, 32'd9});
    expect_true(same_ids(query.expected, '{32'd1, 32'd3, 32'd4, 32'd5, 32'd6, 32'd7, 32'd9}), "union of three");
    query = make_query(1'b0, 8'b101, ids, other, '{32'd5, 32'd7, 32'd9});
    expect_true(same_ids(query.expected, '{32'd5, 32'd7}), "intersection leaving lane 1 out");
    query = make_query(1'b1, 8'b101, ids, other, '{32'd5, 32'd7, 32'd9});
    expect_true(same_ids(query.expected, '{32'd1, 32'd3, 32'd5, 32'd7, 32'd9}), "union leaving lane 1 out");
    query = make_query(1'b0, 8'b111, ids, other, '{32'd5, 32'd7, 32'd9}, 2);
    expect_true(same_ids(query.expected, '{32'd3, 32'd5, 32'd7}), "intersection with two lanes built");
    query = make_query(1'b1, 8'b0, ids, other, none);
    expect_true(query.expected.size() == 0 && query.used == 0, "empty mask");
    query = make_query(1'b0, 8'b011, ids, none, none);
    expect_true(query.expected.size() == 0, "intersection with an empty list");
    make_stride(other, 1, 1, 1000);
    query = make_query(1'b1, 8'b011, '{32'd3, 32'd7}, other, none);
    expect_true(query.expected.size() == 1000 && query.expected[999] == 1000, "union of very unequal lists");

    $display("model: random intersections and unions against counting");
    for (int trial = 0; trial < 40; trial++) begin
      seen.delete();
      counted_and.delete();
      counted_or.delete();
      mask = 8'(rng.next());
      members = 0;
      for (int k = 0; k < MAX_LANES; k++) begin
        count = rng.below(60);
        first = rng.below(20);
        make_random(ids, rng, count, first, rng.range(1, 6));
        lists[k] = encode_list(ids);
        if (mask[k]) begin
          members++;
          foreach (ids[i])
            seen[ids[i]] = seen.exists(ids[i]) ? seen[ids[i]] + 1 : 1;
        end
      end
      foreach (seen[value]) begin
        counted_or.push_back(value);
        if (seen[value] == members)
          counted_and.push_back(value);
      end
      query = new(trial, 0, 1'b0, mask, lists, 8);
      expect_true(query.expected == counted_and, $sformatf("random intersection %0d", trial));
      query = new(trial, 0, 1'b1, mask, lists, 8);
      expect_true(query.expected == counted_or, $sformatf("random union %0d", trial));
    end

    $display("model: beat checker on good and bad streams");
    query = make_query(1'b0, 8'b011, '{32'd4, 32'd9}, '{32'd4, 32'd9, 32'd12}, none);
    reason = run_beats(query, '{256'd4, 256'd9, 256'd0}, '{8'h01, 8'h01, 8'h00}, '{1'b0, 1'b0, 1'b1});
    expect_true(reason == "", $sformatf("good intersection stream: %s", reason));
    query = make_query(1'b0, 8'b011, '{32'd4, 32'd9}, '{32'd4, 32'd9, 32'd12}, none);
    reason = run_beats(query, '{256'd4, 256'd0}, '{8'h01, 8'h00}, '{1'b0, 1'b1});
    expect_true(reason != "", "missing match not seen");
    query = make_query(1'b0, 8'b011, '{32'd4, 32'd9}, '{32'd4, 32'd9, 32'd12}, none);
    reason = run_beats(query, '{256'd4, 256'd8, 256'd0}, '{8'h01, 8'h01, 8'h00}, '{1'b0, 1'b0, 1'b1});
    expect_true(reason != "", "wrong match not seen");
    query = make_query(1'b0, 8'b011, '{32'd4, 32'd9}, '{32'd4, 32'd9, 32'd12}, none);
    reason = run_beats(query, '{256'd4, 256'd9, 256'd9}, '{8'h01, 8'h01, 8'h01}, '{1'b0, 1'b0, 1'b1});
    expect_true(reason != "", "last beat carrying a match not seen");
    query = make_query(1'b1, 8'b011, '{32'd1, 32'd5}, '{32'd2, 32'd5, 32'd6}, none);
    reason = run_beats(query, '{{64'd0, 32'd0, 32'd6, 32'd5, 32'd0, 32'd2, 32'd1}}, '{8'b0001_1011}, '{1'b1});
    expect_true(reason == "", $sformatf("good union beat with gaps: %s", reason));
    query = make_query(1'b1, 8'b011, '{32'd1, 32'd5}, '{32'd2, 32'd5, 32'd6}, none);
    reason = run_beats(query, '{{224'd0, 32'd1}, 256'd0, {160'd0, 32'd6, 32'd5, 32'd2}, 256'd0},
                       '{8'h01, 8'h00, 8'h07, 8'h00}, '{1'b0, 1'b0, 1'b0, 1'b1});
    expect_true(reason == "" && query.empty_beats == 1, $sformatf("good union stream with an empty beat: %s", reason));
    query = make_query(1'b1, 8'b011, '{32'd1, 32'd5}, '{32'd2, 32'd5, 32'd6}, none);
    reason = run_beats(query, '{{192'd0, 32'd1, 32'd2}, {192'd0, 32'd6, 32'd5}}, '{8'h03, 8'h03}, '{1'b0, 1'b1});
    expect_true(reason != "", "union out of order not seen");
    query = make_query(1'b1, 8'b011, '{32'd1, 32'd5}, '{32'd2, 32'd5, 32'd6}, none);
    reason = run_beats(query, '{{160'd0, 32'd5, 32'd2, 32'd1}, {192'd0, 32'd6, 32'd5}}, '{8'h07, 8'h03}, '{1'b0, 1'b1});
    expect_true(reason != "", "repeated union ID not seen");
    query = make_query(1'b1, 8'b011, '{32'd1, 32'd5}, '{32'd2, 32'd5, 32'd6}, none);
    reason = run_beats(query, '{{160'd0, 32'd5, 32'd2, 32'd1}}, '{8'h07}, '{1'b1});
    expect_true(reason != "", "short union not seen");
    query = make_query(1'b1, 8'b0, none, none, none);
    reason = run_beats(query, '{256'd0}, '{8'h00}, '{1'b1});
    expect_true(reason == "", $sformatf("empty mask: %s", reason));
    query = make_query(1'b0, 8'b0, none, none, none);
    reason = run_beats(query, '{256'd0, 256'd0}, '{8'h00, 8'h00}, '{1'b0, 1'b1});
    expect_true(reason != "", "empty mask with two beats not seen");

    $display("model: port words");
    expect_true(command_word(2, 1'b1, 8'hA5) == 64'h0000_0000_0000_A506, "command word");
    expect_true(ring_header(1'b1, 3, 2'd2, 8'h04) == 16'hCE04, "ring header");

    if (errors == 0) begin
      $display("model: %0d checks", checks);
      $display("BENCH PASS");
    end else
      $display("BENCH FAIL model: %0d of %0d checks failed", errors, checks);
    $finish;
  end
endmodule

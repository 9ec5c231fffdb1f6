// Merge network output stage

module pli_merge_output (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          in_valid,
  input  logic [263:0]  in_keys,
  input  logic [263:0]  in_unsorted,
  output logic          in_ready,

  output logic          out_valid,
  output logic [255:0]  out_id,
  output logic [7:0]    out_mask,
  output logic          out_last,
  input  logic          out_ready,

  output logic          done
);

  logic          beat_valid;
  logic [263:0]  beat_keys;
  logic [263:0]  sorted_keys;
  logic [31:0]   beat_id [8];
  logic [7:0]    beat_end;
  logic [3:0]    swap;
  logic [3:0]    pair_equal;
  logic [3:0]    cross_equal [4];
  logic [7:0]    seen;
  logic          repeat_first;
  logic          have_last;
  logic          transfer;

  // compare the end bits first, so the stale ID of an end item never decides
  function automatic logic key_below(logic [32:0] a, logic [32:0] b);
    return (a[32] != b[32]) ? b[32] : (a[31:0] < b[31:0]);
  endfunction

  // beat register between stages 2 and 3
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else if (in_ready)
      beat_valid <= in_valid;
  end

  // reset the end bits so an idle beat reads as masked
  for (genvar j = 0; j < 8; j++) begin : g_beat
    always_ff @(posedge clk) begin
      if (!rst_n)
        beat_keys[j*33 + 32] <= 1'b1;
      else if (in_ready && in_valid)
        beat_keys[j*33 + 32] <= in_keys[j*33 + 32];
    end

    always_ff @(posedge clk) begin
      if (in_ready && in_valid)
        beat_keys[j*33 +: 32] <= in_keys[j*33 +: 32];
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_split
    assign beat_id[j] = beat_keys[j*33 +: 32];
    assign beat_end[j] = beat_keys[j*33 + 32];
  end

  // Compare the IDs ahead of the last stage and pick the results with its swaps,
  // so the mask does not wait for the sorted keys.
  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic [32:0] low;
    logic [32:0] high;

    // last bitonic stage
    assign low = beat_keys[2*p*33 +: 33];
    assign high = beat_keys[(2*p+1)*33 +: 33];
    assign swap[p] = key_below(high, low);
    assign sorted_keys[2*p*33 +: 33] = swap[p] ? high : low;
    assign sorted_keys[(2*p+1)*33 +: 33] = swap[p] ? low : high;

    assign pair_equal[p] = beat_id[2*p] == beat_id[2*p+1];
    if (p > 0) begin : g_cross
      for (genvar a = 0; a < 2; a++) begin : g_low
        for (genvar b = 0; b < 2; b++) begin : g_high
          assign cross_equal[p][2*a+b] = beat_id[2*p+a] == beat_id[2*p-2+b];
        end
      end
    end else begin : g_none
      assign cross_equal[p] = '0;
    end
  end

  // The register still holds the beat sent before, so a beat that enters compares its keys with
  // that beat's top ID. No key is below it, so any equal key is the new first ID.
  for (genvar j = 0; j < 8; j++) begin : g_seen
    assign seen[j] = !in_unsorted[j*33 + 32] && in_unsorted[j*33 +: 32] == sorted_keys[7*33 +: 32];
  end

  always_ff @(posedge clk) begin
    if (in_ready && in_valid)
      repeat_first <= |seen;
  end

  // mask equal IDs after the first
  assign out_mask[0] = !sorted_keys[32] && !(have_last && repeat_first);
  for (genvar p = 0; p < 4; p++) begin : g_mask
    assign out_mask[2*p+1] = !sorted_keys[(2*p+1)*33 + 32] && !pair_equal[p];
    if (p > 0) begin : g_low
      assign out_mask[2*p] = !sorted_keys[2*p*33 + 32] && !cross_equal[p][{swap[p], !swap[p-1]}];
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_id
    assign out_id[j*32 +: 32] = sorted_keys[j*33 +: 32];
  end

  // A beat never repeats the previous ID in every place, because that would take
  // nine copies of one ID from eight lanes, so every beat is sent.
  assign out_valid = beat_valid;
  assign out_last = beat_valid && |beat_end;
  assign transfer = out_valid && out_ready;
  assign in_ready = !beat_valid || out_ready;
  assign done = transfer && out_last;

  always_ff @(posedge clk) begin
    if (!rst_n || done)
      have_last <= 1'b0;
    else if (transfer)
      have_last <= 1'b1;
  end

endmodule

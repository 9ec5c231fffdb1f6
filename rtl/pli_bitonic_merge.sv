// Bitonic merge stages

module pli_bitonic_merge #(
  parameter int W = 8,
  parameter int FIRST = 0,
  parameter int LAST = $clog2(W)
) (
  input  logic [W*33-1:0] in_keys,
  output logic [W*33-1:0] out_keys
);

  localparam int STAGES = LAST - FIRST;

  // compare the end bits first, so the stale ID of an end item never decides
  function automatic logic key_below(logic [32:0] a, logic [32:0] b);
    return (a[32] != b[32]) ? b[32] : (a[31:0] < b[31:0]);
  endfunction

  // one flat vector a level, to keep the stages apart for lint
  for (genvar s = 0; s <= STAGES; s++) begin : g_level
    logic [W*33-1:0] keys;

    if (s == 0) begin : g_in
      assign keys = in_keys;
    end else begin : g_half_cleaner
      localparam int H = W >> (FIRST + s);

      // lower index takes the smaller key
      for (genvar i = 0; i < W; i++) begin : g_pair
        if ((i & H) == 0) begin : g_low
          logic [32:0] low;
          logic [32:0] high;
          logic        swap;

          assign low = g_level[s-1].keys[i*33 +: 33];
          assign high = g_level[s-1].keys[(i+H)*33 +: 33];
          assign swap = key_below(high, low);
          assign keys[i*33 +: 33] = swap ? high : low;
          assign keys[(i+H)*33 +: 33] = swap ? low : high;
        end
      end
    end
  end

  assign out_keys = g_level[STAGES].keys;

endmodule

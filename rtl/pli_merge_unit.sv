// Two-way merge unit

module pli_merge_unit #(
  parameter int W = 2,
  parameter int DEPTH = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,

  input  logic [1:0]         in_push,
  input  logic [W*33-1:0]    in_keys,
  input  logic [1:0]         in_stop,
  output logic [1:0]         in_space,
  output logic [2*W-1:0]     in_popped,

  input  logic               out_ready,
  output logic               out_valid,
  output logic [W*33-1:0]    out_keys
);

  localparam int HALF = W / 2;

  // compare the end bits first, so an empty bank's stale ID never decides
  function automatic logic key_below_or_equal(logic [32:0] a, logic [32:0] b);
    return (a[32] != b[32]) ? b[32] : (a[31:0] <= b[31:0]);
  endfunction

  logic [W-1:0]  bank_valid [2];
  logic [W-1:0]  bank_full [2];
  logic [W-1:0]  bank_pop [2];
  logic [31:0]   bank_head [2][W];
  logic [32:0]   head_key [2][W];
  logic [W-1:0]  head_ready [2];
  logic [1:0]    half;
  logic [1:0]    ended;
  logic [W-1:0]  take_a;
  logic          go;

  for (genvar x = 0; x < 2; x++) begin : g_input
    logic [HALF-1:0] half_full [2];

    // spread each beat over one half of the banks
    for (genvar i = 0; i < W; i++) begin : g_bank
      logic [32:0] push_key;
      logic        push;

      assign push_key = in_keys[(x*HALF + i%HALF)*33 +: 33];
      assign push = in_push[x] && half[x] == 1'(i / HALF);

      pli_merge_bank #(.WIDTH(32), .DEPTH(DEPTH)) u_bank (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (clear),
        .push      (push),
        .push_end  (push_key[32]),
        .push_data (push_key[31:0]),
        .pop       (bank_pop[x][i]),
        .head      (bank_head[x][i]),
        .valid     (bank_valid[x][i]),
        .full      (bank_full[x][i])
      );

      // an empty bank reads as an end item, which only counts once the input has ended
      assign head_key[x][i] = {!bank_valid[x][i], bank_head[x][i]};
      assign head_ready[x][i] = bank_valid[x][i] | ended[x];
      assign half_full[i / HALF][i % HALF] = bank_full[x][i];
    end

    // alternate halves beat by beat
    always_ff @(posedge clk) begin
      if (!rst_n || clear)
        half[x] <= 1'b0;
      else if (in_push[x])
        half[x] <= ~half[x];
    end

    // end item sorts last in a beat
    always_ff @(posedge clk) begin
      if (!rst_n || clear)
        ended[x] <= 1'b0;
      else if (in_stop[x] || (in_push[x] && in_keys[(x*HALF + HALF-1)*33 + 32]))
        ended[x] <= 1'b1;
    end

    assign in_space[x] = !ended[x] && !(half[x] ? |half_full[1] : |half_full[0]);
    assign in_popped[x*W +: W] = bank_pop[x] & bank_valid[x];
  end

  // fire only with every head known
  assign go = out_ready && (&head_ready[0]) && (&head_ready[1]);

  // compare bank i of A with bank W-1-i of B
  for (genvar i = 0; i < W; i++) begin : g_select
    assign take_a[i] = key_below_or_equal(head_key[0][i], head_key[1][W-1-i]);
    assign bank_pop[0][i] = go & take_a[i];
    assign bank_pop[1][W-1-i] = go & ~take_a[i];
    assign out_keys[i*33 +: 33] = take_a[i] ? head_key[0][i] : head_key[1][W-1-i];
  end

  assign out_valid = go;

endmodule

// Two-way merge unit

module pli_merge_unit #(
  parameter int W = 2,
  parameter int ROWS = 1,
  parameter bit POP_SPACE = 0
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

  logic [W-1:0]    bank_valid [2];
  logic [W-1:0]    bank_take [2];
  logic [W*32-1:0] bank_head [2];
  logic [1:0]      ended;
  logic [32:0]     head_key [2][W];
  logic [W-1:0]    head_ready [2];
  logic [W-1:0]    take_a;
  logic            go;

  for (genvar x = 0; x < 2; x++) begin : g_input
    pli_merge_bank #(.W(W), .ROWS(ROWS), .POP_SPACE(POP_SPACE)) u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (clear),
      .push      (in_push[x]),
      .push_keys (in_keys[x*HALF*33 +: HALF*33]),
      .stop      (in_stop[x]),
      .space     (in_space[x]),
      .take      (bank_take[x]),
      .fire      (go),
      .head      (bank_head[x]),
      .valid     (bank_valid[x]),
      .ended     (ended[x])
    );

    // an empty bank reads as an end key, which only counts once the input has ended
    for (genvar i = 0; i < W; i++) begin : g_head
      assign head_key[x][i] = {!bank_valid[x][i], bank_head[x][i*32 +: 32]};
    end
    assign head_ready[x] = bank_valid[x] | {W{ended[x]}};
    assign in_popped[x*W +: W] = {W{go}} & bank_take[x] & bank_valid[x];
  end

  // fire only with every head known
  assign go = out_ready && (&head_ready[0]) && (&head_ready[1]);

  // compare bank i of A with bank W-1-i of B
  for (genvar i = 0; i < W; i++) begin : g_select
    assign take_a[i] = key_below_or_equal(head_key[0][i], head_key[1][W-1-i]);
    assign bank_take[0][i] = take_a[i];
    assign bank_take[1][W-1-i] = ~take_a[i];
    assign out_keys[i*33 +: 33] = take_a[i] ? head_key[0][i] : head_key[1][W-1-i];
  end

  assign out_valid = go;

endmodule

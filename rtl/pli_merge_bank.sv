// Merge unit input banks

module pli_merge_bank #(
  parameter int W = 4,
  // rows of W/2 keys queued behind the heads
  parameter int ROWS = 1,
  // 1 counts this cycle's pops as space, which saves the tail of slot 0
  parameter bit POP_SPACE = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,

  input  logic              push,
  input  logic [W/2*33-1:0] push_keys,
  input  logic              stop,
  output logic              space,

  input  logic [W-1:0]      take,
  input  logic              fire,
  output logic [W*32-1:0]   head,
  output logic [W-1:0]      valid,
  output logic              ended
);

  localparam int HALF = W / 2;

  logic            half;
  logic [W-1:0]    push_here;
  logic [HALF-1:0] slot_free;
  logic [HALF-1:0] slot_empty;
  logic [W-1:0]    taken;
  logic [31:0]     head_id [W];
  logic [31:0]     tail_key [W];
  logic [W-1:0]    load_tail;
  logic [W-1:0]    load_push;

  assign taken = {W{fire}} & take & valid;

  // a beat fills one half, end keys excepted
  for (genvar b = 0; b < W; b++) begin : g_target
    assign push_here[b] = push && half == 1'(b / HALF) && !push_keys[(b % HALF)*33 + 32];
  end

  // alternate halves beat by beat
  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      half <= 1'b0;
    else if (push)
      half <= ~half;
  end

  // end keys sort last in a beat
  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      ended <= 1'b0;
    else if (stop || (push && push_keys[(HALF-1)*33 + 32]))
      ended <= 1'b1;
  end

  assign space = !ended && &slot_free;

  // Keys whose bank number is j modulo HALF pass through slot j and alternate between bank j
  // and bank j+HALF. The slot's tail queues them in order behind the two heads, so its front
  // key refills the older head and the next one the younger.
  for (genvar j = 0; j < HALF; j++) begin : g_slot
    localparam int DEPTH = (POP_SPACE && j == 0) ? 0 : ROWS;

    logic head_busy;

    assign head_busy = half ? valid[HALF + j] && !(POP_SPACE && taken[HALF + j])
                            : valid[j] && !(POP_SPACE && taken[j]);

    if (DEPTH == 0) begin : g_bare
      // A beat's first key goes to the bank whose older key left in this cycle or earlier,
      // or else the unit holds every head and can fire, so slot 0 needs no tail then.
      assign slot_free[j] = !head_busy;
      assign slot_empty[j] = 1'b1;
      assign tail_key[j] = '0;
      assign tail_key[HALF + j] = '0;
      assign load_tail[j] = 1'b0;
      assign load_tail[HALF + j] = 1'b0;
      assign load_push[j] = push_here[j] && (!valid[j] || taken[j]);
      assign load_push[HALF + j] = push_here[HALF + j] && (!valid[HALF + j] || taken[HALF + j]);

      // check that every key of the slot finds its head free
      always_ff @(posedge clk) begin
        if (rst_n)
          assert (load_push[j] == push_here[j] && load_push[HALF + j] == push_here[HALF + j]);
      end
    end else begin : g_tail
      logic [31:0]      tail_id [DEPTH];
      logic [DEPTH-1:0] tail_valid;
      logic             front_half;
      logic [1:0]       second;
      logic [1:0]       moved;
      logic [DEPTH-1:0] kept;
      logic [DEPTH-1:0] place;
      logic             append;

      assign slot_free[j] = !head_busy || !tail_valid[DEPTH-1];
      assign slot_empty[j] = !tail_valid[0];

      // the front key belongs to the older head, the next key to the younger
      for (genvar h = 0; h < 2; h++) begin : g_bank
        localparam int B = h*HALF + j;

        assign second[h] = front_half != 1'(h);
        if (DEPTH > 1) begin : g_two
          assign tail_key[B] = second[h] ? tail_id[1] : tail_id[0];
          assign load_tail[B] = taken[B] && (second[h] ? tail_valid[1] : tail_valid[0]);
          assign load_push[B] = push_here[B]
                                && (!valid[B] || (taken[B] && !(second[h] ? tail_valid[1] : tail_valid[0])));
        end else begin : g_one
          assign tail_key[B] = tail_id[0];
          assign load_tail[B] = taken[B] && tail_valid[0] && !second[h];
          assign load_push[B] = push_here[B] && (!valid[B] || (taken[B] && !(tail_valid[0] && !second[h])));
        end
      end

      // shift out the keys that refilled heads and append the beat's key behind the rest
      assign moved = 2'(load_tail[j]) + 2'(load_tail[HALF + j]);
      assign kept = tail_valid >> moved;
      assign append = half ? push_here[HALF + j] && !load_push[HALF + j] : push_here[j] && !load_push[j];

      for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        if (i == 0) begin : g_first
          assign place[i] = !kept[i];
        end else begin : g_next
          assign place[i] = kept[i-1] && !kept[i];
        end

        always_ff @(posedge clk) begin
          if (append && place[i])
            tail_id[i] <= push_keys[j*33 +: 32];
          else if (moved == 2'd1 && i + 1 < DEPTH)
            tail_id[i] <= tail_id[(i + 1) % DEPTH];
          else if (moved == 2'd2 && i + 2 < DEPTH)
            tail_id[i] <= tail_id[(i + 2) % DEPTH];
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n)
          tail_valid <= '0;
        else
          tail_valid <= kept | (append ? place : '0);
      end

      // an empty tail takes the half of the key it appends, else the halves alternate
      always_ff @(posedge clk) begin
        if (!kept[0])
          front_half <= half;
        else
          front_half <= front_half ^ moved[0];
      end

      // check the tail for overflow
      always_ff @(posedge clk) begin
        if (rst_n)
          assert (!(append && place == '0));
      end
    end
  end

  // Refill a head from its tail, else from the beat. The beat comes last from the unit
  // upstream, so it takes the final choice.
  for (genvar b = 0; b < W; b++) begin : g_head
    always_ff @(posedge clk) begin
      if (load_push[b])
        head_id[b] <= push_keys[(b % HALF)*33 +: 32];
      else if (load_tail[b])
        head_id[b] <= tail_key[b];
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid[b] <= 1'b0;
      else
        valid[b] <= (valid[b] && !taken[b]) || load_tail[b] || push_here[b];
    end

    assign head[b*32 +: 32] = head_id[b];
  end

  // Every key is gone once the end key leaves the root, so clear leaves the valid bits alone
  always_ff @(posedge clk) begin
    if (rst_n && clear)
      assert (valid == '0 && &slot_empty);
  end

endmodule

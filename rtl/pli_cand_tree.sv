// Candidate tree

module pli_cand_tree #(
  parameter int LANE_STAGES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // token as it leaves cand_out
  input  logic         token_valid,
  input  logic [1:0]   token_slot,
  input  logic [7:0]   token_mask,

  // heads, straight from the lane ports
  input  logic [7:0]   head_valid,
  input  logic [15:0]  head_slot,
  input  logic [7:0]   head_ready,
  input  logic [7:0]   head_end,
  input  logic [255:0] head_id,

  // result of the round
  output logic         cand_valid,
  output logic [1:0]   cand_slot,
  output logic [31:0]  cand_id,
  output logic         cand_match,
  output logic         cand_end,
  output logic         cand_any
);

  // Track the token through the lane stages, so the tree knows the slot and mask of each head
  logic       shadow_valid [LANE_STAGES];
  logic [1:0] shadow_slot [LANE_STAGES];
  logic [7:0] shadow_mask [LANE_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < LANE_STAGES; i++) begin
        shadow_valid[i] <= 1'b0;
        shadow_mask[i] <= '0;
      end
    end else begin
      shadow_valid[0] <= token_valid;
      shadow_mask[0] <= token_valid ? token_mask : 8'h00;
      for (int i = 1; i < LANE_STAGES; i++) begin
        shadow_valid[i] <= shadow_valid[i-1];
        shadow_mask[i] <= shadow_mask[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    shadow_slot[0] <= token_slot;
    for (int i = 1; i < LANE_STAGES; i++) begin
      shadow_slot[i] <= shadow_slot[i-1];
    end
  end

  // tree_in
  logic         tree_in_valid;
  logic [1:0]   tree_in_slot;
  logic [7:0]   tree_in_mask;
  logic [7:0]   tree_in_ready;
  logic [7:0]   tree_in_end;
  logic [255:0] tree_in_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_in_valid <= 1'b0;
      tree_in_mask <= '0;
      tree_in_ready <= '0;
      tree_in_end <= '0;
    end else begin
      tree_in_valid <= shadow_valid[LANE_STAGES-1];
      tree_in_mask <= shadow_mask[LANE_STAGES-1];
      tree_in_ready <= head_valid & head_ready & shadow_mask[LANE_STAGES-1];
      tree_in_end <= head_valid & head_end & shadow_mask[LANE_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    tree_in_slot <= shadow_slot[LANE_STAGES-1];
    tree_in_id <= head_id;
  end

  // Levels 1 and 2 are one step: every pair in a group of four is compared at once, and the
  // lane that beats all others is selected, which keeps a single compare on the path
  logic [31:0] lane_word [8];
  logic [1:0]  group_valid_next;
  logic [1:0]  group_equal_next;
  logic [31:0] group_max_next [2];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lane_word[k] = tree_in_id[32*k +: 32];
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_group
    logic [3:0]  valid;
    logic [3:0]  above [4];
    logic [3:0]  same [4];
    logic [3:0]  winner;
    logic [31:0] max;
    logic        equal;

    assign valid = tree_in_ready[4*g +: 4];

    // compare every pair
    always_comb begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          above[i][j] = 1'b0;
          same[i][j] = 1'b1;
        end
      end
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          above[j][i] = lane_word[4*g+j] > lane_word[4*g+i];
          same[i][j] = lane_word[4*g+i] == lane_word[4*g+j];
        end
      end
    end

    // pick the largest, lowest lane on a tie
    always_comb begin
      for (int i = 0; i < 4; i++) begin
        winner[i] = valid[i];
        for (int j = 0; j < 4; j++) begin
          if (j < i) begin
            winner[i] = winner[i] & (!valid[j] | above[i][j]);
          end else if (j > i) begin
            winner[i] = winner[i] & (!valid[j] | !above[j][i]);
          end
        end
      end
    end

    always_comb begin
      max = '0;
      equal = 1'b1;
      for (int i = 0; i < 4; i++) begin
        max = max | ({32{winner[i]}} & lane_word[4*g+i]);
        for (int j = i + 1; j < 4; j++) begin
          equal = equal & (!valid[i] | !valid[j] | same[i][j]);
        end
      end
    end

    assign group_valid_next[g] = |valid;
    assign group_equal_next[g] = equal;
    assign group_max_next[g] = max;
  end

  // tree_mid
  logic        tree_mid_valid;
  logic [1:0]  tree_mid_slot;
  logic [1:0]  tree_mid_group_valid;
  logic [1:0]  tree_mid_group_equal;
  logic [31:0] tree_mid_max [2];
  logic        tree_mid_all_ready;
  logic        tree_mid_any_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_mid_valid <= 1'b0;
      tree_mid_group_valid <= '0;
      tree_mid_group_equal <= '0;
      tree_mid_all_ready <= 1'b0;
      tree_mid_any_end <= 1'b0;
    end else begin
      tree_mid_valid <= tree_in_valid;
      tree_mid_group_valid <= group_valid_next;
      tree_mid_group_equal <= group_equal_next;
      tree_mid_all_ready <= (|tree_in_mask) & (&(tree_in_ready | ~tree_in_mask));
      tree_mid_any_end <= |tree_in_end;
    end
  end

  always_ff @(posedge clk) begin
    tree_mid_slot <= tree_in_slot;
    tree_mid_max[0] <= group_max_next[0];
    tree_mid_max[1] <= group_max_next[1];
  end

  // level 3 and the all-equal test
  logic upper_above;
  logic halves_same;
  logic pick_upper;
  logic both_halves;

  assign upper_above = tree_mid_max[1] > tree_mid_max[0];
  assign halves_same = tree_mid_max[1] == tree_mid_max[0];
  assign both_halves = &tree_mid_group_valid;
  assign pick_upper = tree_mid_group_valid[1] & (!tree_mid_group_valid[0] | upper_above);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_match <= 1'b0;
      cand_end <= 1'b0;
      cand_any <= 1'b0;
    end else begin
      cand_valid <= tree_mid_valid;
      cand_match <= tree_mid_all_ready & (&tree_mid_group_equal) & (!both_halves | halves_same);
      cand_end <= tree_mid_any_end;
      cand_any <= |tree_mid_group_valid;
    end
  end

  always_ff @(posedge clk) begin
    cand_slot <= tree_mid_slot;
    cand_id <= pick_upper ? tree_mid_max[1] : tree_mid_max[0];
  end

  // Each lane answers every token with one head for the same slot, LANE_STAGES cycles later
  for (genvar k = 0; k < 8; k++) begin : g_check
    always @(posedge clk) begin
      if (rst_n && head_valid[k]) begin
        head_in_turn: assert (shadow_valid[LANE_STAGES-1] && head_slot[2*k +: 2] == shadow_slot[LANE_STAGES-1]);
      end
    end

    // check that every lane in the mask answers
    head_answers: assert property (@(posedge clk) disable iff (!rst_n)
      $past(rst_n, LANE_STAGES) && $past(token_valid && token_mask[k], LANE_STAGES)
      |-> head_valid[k] && head_slot[2*k +: 2] == $past(token_slot, LANE_STAGES));
  end

endmodule

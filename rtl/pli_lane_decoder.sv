// Lane block decoder

module pli_lane_decoder (
  input  logic clk,
  input  logic rst_n,

  input  logic [3:0] slot_active,
  input  logic [3:0] slot_decode,
  input  logic [3:0][5:0] blk_width,
  input  logic [3:0][7:0] blk_count,
  input  logic [3:0][6:0] blk_word,
  input  logic [3:0][6:0] fill_word,
  input  logic [3:0] base_load,
  input  logic [3:0][31:0] base_value,
  input  logic [3:0] group_full,

  output logic buf_re,
  output logic [6:0] buf_raddr,
  input  logic [127:0] buf_rdata,

  output logic group_valid,
  output logic [1:0] group_slot,
  output logic [3:0] group_mask,
  output logic [3:0][31:0] group_id,
  output logic [3:0] blk_done
);

  localparam logic [2:0] J_IDLE = 3'd0;
  localparam logic [2:0] J_READ0 = 3'd1;
  localparam logic [2:0] J_READ1 = 3'd2;
  localparam logic [2:0] J_LOW = 3'd3;
  localparam logic [2:0] J_RUN = 3'd4;
  localparam logic [2:0] J_WAIT = 3'd5;
  localparam logic [2:0] J_FETCH = 3'd6;

  function automatic logic [5:0] block_words(input logic [5:0] width);
    block_words = width + {5'd0, width[0]};
  endfunction

  // per-slot decode position and base
  logic [3:0][31:0] base;
  logic [3:0][4:0] slot_word;
  logic [3:0][6:0] slot_offset;
  logic [3:0][7:0] slot_done;

  // pipeline stages
  logic extract_valid;
  logic [1:0] extract_slot;
  logic extract_last;
  logic [3:0] extract_mask;
  logic [3:0][31:0] extract_delta;
  logic prefix_valid;
  logic [1:0] prefix_slot;
  logic prefix_last;
  logic [3:0] prefix_mask;
  logic [3:0][31:0] prefix_sum;

  // words of each slot already written
  logic [3:0][6:0] filled;
  logic [3:0] in_flight;
  logic [3:0] ready;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [5:0] words;
      logic [5:0] need;
      filled[s] = fill_word[s] - blk_word[s];
      words = block_words(blk_width[s]);
      need = {1'b0, slot_word[s]} + 6'd2;
      if (need > words) begin
        need = words;
      end
      in_flight[s] = (extract_valid & (extract_slot == 2'(s))) | (prefix_valid & (prefix_slot == 2'(s)));
      // Start a slot only with its group register empty and nothing of it in flight, so that a slot whose
      // window is not drained never holds the pipeline for the others.
      ready[s] = slot_active[s] & slot_decode[s] & ~group_full[s] & ~in_flight[s]
               & (slot_done[s] < blk_count[s]) & ~filled[s][6] & (filled[s][5:0] >= need);
    end
  end

  // job registers
  logic [2:0] job_state;
  logic [1:0] job_slot;
  logic [1:0] job_pointer;
  logic [31:0] job_mask;
  logic [7:0] job_step;
  logic [3:0][7:0] job_offset;
  logic [7:0] job_count;
  logic [7:0] job_done;
  logic [4:0] job_word;
  logic [5:0] job_words;
  logic [4:0] job_addr;
  logic [127:0] low_word;

  // pick the next slot, round robin
  logic [1:0] pick;
  logic pick_found;
  logic others_ready;

  always_comb begin
    pick = job_pointer;
    pick_found = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (!pick_found && ready[2'(job_pointer + 2'(i))]) begin
        pick_found = 1'b1;
        pick = 2'(job_pointer + 2'(i));
      end
    end
    others_ready = |(ready & ~(4'b0001 << job_slot));
  end

  // group extraction
  logic [287:0] bits;
  logic [7:0] offset_next;
  logic word_cross;
  logic last_group;
  logic can_extract;
  logic extract;
  logic [6:0] job_filled;
  logic [5:0] high_index;
  logic high_needed;
  logic high_filled;

  // pad past the top word so that every offset reads inside the vector
  assign bits = {32'd0, buf_rdata, low_word};
  assign offset_next = job_offset[0] + job_step;
  assign word_cross = offset_next[7];
  assign last_group = ({1'b0, job_done} + 9'd4) >= {1'b0, job_count};
  assign can_extract = ~group_full[job_slot] & ~in_flight[job_slot];
  assign extract = (job_state == J_RUN) & can_extract;
  assign job_filled = fill_word[job_slot] - blk_word[job_slot];
  assign high_index = (job_state == J_FETCH) ? {1'b0, job_word} + 6'd1 : {1'b0, job_word} + 6'd2;
  assign high_needed = high_index < job_words;
  assign high_filled = ~job_filled[6] & (job_filled[5:0] > high_index);

  // buffer reads
  always_comb begin
    buf_re = 1'b0;
    buf_raddr = {job_slot, job_addr};
    case (job_state)
      J_READ0: begin
        buf_re = 1'b1;
      end
      J_READ1: begin
        buf_re = ({1'b0, job_word} + 6'd1) < job_words;
        buf_raddr = {job_slot, 5'(job_addr + 5'd1)};
      end
      J_RUN: begin
        buf_re = extract & word_cross & ~last_group & high_needed & high_filled;
        buf_raddr = {job_slot, 5'(job_addr + 5'd2)};
      end
      J_FETCH: begin
        buf_re = high_needed & high_filled;
        buf_raddr = {job_slot, 5'(job_addr + 5'd1)};
      end
      default: begin
      end
    endcase
  end

  // job control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_state <= J_IDLE;
      job_slot <= 2'd0;
      job_pointer <= 2'd0;
    end else begin
      case (job_state)
        J_IDLE: begin
          if (pick_found) begin
            job_state <= J_READ0;
            job_slot <= pick;
            job_pointer <= pick + 2'd1;
          end
        end
        J_READ0: begin
          job_state <= J_READ1;
        end
        J_READ1: begin
          job_state <= J_LOW;
        end
        J_LOW: begin
          job_state <= J_RUN;
        end
        J_RUN: begin
          if (extract) begin
            if (last_group) begin
              job_state <= J_IDLE;
            end else if (word_cross && high_needed) begin
              job_state <= high_filled ? J_WAIT : J_FETCH;
            end
          end else if (group_full[job_slot] && others_ready) begin
            job_state <= J_IDLE;
          end
        end
        J_WAIT: begin
          job_state <= J_RUN;
        end
        J_FETCH: begin
          if (high_needed && high_filled) begin
            job_state <= J_WAIT;
          end else if (others_ready) begin
            job_state <= J_IDLE;
          end
        end
        default: begin
          job_state <= J_IDLE;
        end
      endcase

      // drop the job of a stopped slot
      if (job_state != J_IDLE && !(slot_active[job_slot] && slot_decode[job_slot])) begin
        job_state <= J_IDLE;
      end
    end
  end

  // job datapath
  logic [5:0] pick_width;

  assign pick_width = blk_width[pick];

  always_ff @(posedge clk) begin
    if (job_state == J_IDLE && pick_found) begin
      job_mask <= (pick_width[5]) ? 32'hFFFF_FFFF : ((32'd1 << pick_width[4:0]) - 32'd1);
      job_step <= {pick_width, 2'b00};
      job_offset[0] <= {1'b0, slot_offset[pick]};
      job_offset[1] <= {1'b0, slot_offset[pick]} + {2'b00, pick_width};
      job_offset[2] <= {1'b0, slot_offset[pick]} + {1'b0, pick_width, 1'b0};
      job_offset[3] <= {1'b0, slot_offset[pick]} + {2'b00, pick_width} + {1'b0, pick_width, 1'b0};
      job_count <= blk_count[pick];
      job_done <= slot_done[pick];
      job_word <= slot_word[pick];
      job_words <= block_words(pick_width);
      job_addr <= blk_word[pick][4:0] + slot_word[pick];
    end else if (extract) begin
      job_done <= job_done + 8'd4;
      for (int k = 0; k < 4; k++) begin
        job_offset[k] <= job_offset[k] + job_step - (word_cross ? 8'd128 : 8'd0);
      end
      if (word_cross) begin
        job_word <= job_word + 5'd1;
        job_addr <= job_addr + 5'd1;
      end
    end
    if (job_state == J_LOW || (extract && word_cross)) begin
      low_word <= buf_rdata;
    end
  end

  // unpack four deltas
  logic [3:0][31:0] delta;
  logic [3:0] delta_valid;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      delta[k] = bits[{1'b0, job_offset[k]} +: 32] & job_mask;
      delta_valid[k] = ({1'b0, job_done} + 9'(k)) < {1'b0, job_count};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extract_valid <= 1'b0;
      prefix_valid <= 1'b0;
    end else begin
      extract_valid <= extract;
      prefix_valid <= extract_valid;
    end
  end

  always_ff @(posedge clk) begin
    extract_slot <= job_slot;
    extract_last <= last_group;
    extract_mask <= delta_valid;
    extract_delta <= delta;
    prefix_slot <= extract_slot;
    prefix_last <= extract_last;
    prefix_mask <= extract_mask;
    prefix_sum[0] <= extract_delta[0];
    prefix_sum[1] <= extract_delta[0] + extract_delta[1];
    prefix_sum[2] <= extract_delta[0] + extract_delta[1] + extract_delta[2];
    prefix_sum[3] <= extract_delta[0] + extract_delta[1] + extract_delta[2] + extract_delta[3];
  end

  // add the running base
  logic [31:0] base_in;

  assign base_in = base[prefix_slot];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      group_id[k] = base_in + prefix_sum[k];
    end
  end

  assign group_valid = prefix_valid & slot_active[prefix_slot];
  assign group_slot = prefix_slot;
  assign group_mask = prefix_mask;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      blk_done[s] = group_valid & prefix_last & (prefix_slot == 2'(s));
    end
  end

  // per-slot position and base
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (base_load[s]) begin
        base[s] <= base_value[s];
      end else if (prefix_valid && prefix_slot == 2'(s)) begin
        base[s] <= base_in + prefix_sum[3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        slot_word[s] <= 5'd0;
        slot_offset[s] <= 7'd0;
        slot_done[s] <= 8'd0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (base_load[s]) begin
          slot_word[s] <= 5'd0;
          slot_offset[s] <= 7'd0;
          slot_done[s] <= 8'd0;
        end else if (extract && job_slot == 2'(s)) begin
          slot_done[s] <= job_done + 8'd4;
          slot_offset[s] <= 7'(offset_next - (word_cross ? 8'd128 : 8'd0));
          if (word_cross) begin
            slot_word[s] <= job_word + 5'd1;
          end
        end
      end
    end
  end

endmodule

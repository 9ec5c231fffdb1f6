// Lane block walker and requests

module pli_lane_walker
  import pli_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] lane_id,

  input  logic [3:0] slot_start,
  input  logic [3:0] slot_stop,
  input  logic start_part,
  input  logic start_union,

  output logic [3:0] cmd_quiet,
  output logic [3:0] slot_active,
  output logic [3:0] slot_union,
  output logic [3:0] slot_decode,
  output logic [3:0] slot_end,
  output logic [3:0] slot_idle,

  output logic [3:0][5:0] blk_width,
  output logic [3:0][7:0] blk_count,
  output logic [3:0][6:0] blk_word,
  output logic [3:0] base_load,
  output logic [3:0][31:0] base_value,
  input  logic [3:0] blk_done,

  input  logic [3:0][6:0] fill_word,
  input  logic [3:0] fill_answered,
  input  logic [3:0] skip_loaded,
  input  logic table_busy,

  input  logic [3:0][31:0] target_id,
  input  logic [3:0] target_match,

  output logic table_re,
  output logic [7:0] table_raddr,
  input  logic [63:0] table_rdata,

  input  logic breq_credit,
  output logic breq_valid,
  output logic [47:0] breq_data
);

  localparam logic [2:0] W_IDLE = 3'd0;
  localparam logic [2:0] W_SKIP_REQ = 3'd1;
  localparam logic [2:0] W_SKIP_WAIT = 3'd2;
  localparam logic [2:0] W_READ = 3'd3;
  localparam logic [2:0] W_SEARCH = 3'd4;
  localparam logic [2:0] W_DECODE = 3'd5;
  localparam logic [2:0] W_END = 3'd6;

  localparam logic [2:0] GUARD_LAST = 3'(STOP_GUARD - 1);

  // per-slot state
  logic [3:0][2:0] state;
  logic [3:0] active;
  logic [3:0] union_slot;
  logic [3:0][17:0] window;
  logic [3:0][6:0] entry_dec;
  logic [3:0][6:0] entry_req;
  logic [3:0][6:0] word_dec;
  logic [3:0][6:0] word_req;
  logic [3:0][6:0] search_lo;
  logic [3:0][6:0] search_hi;
  logic [3:0] search_first;
  logic [3:0][31:0] prev_last;
  logic [3:0][5:0] width_q;
  logic [3:0][7:0] count_q;
  logic [3:0] next_ready;
  logic [3:0][17:0] next_offset;
  logic [3:0][5:0] next_width;
  logic [3:0] next_done;
  logic [3:0] walk_pending;
  logic [3:0] fetch_pending;
  logic [3:0][5:0] outstanding;
  logic [3:0] quiet;
  logic [3:0] stopping;
  logic [3:0][2:0] guard;

  // table read tags
  logic read1_valid;
  logic [1:0] read1_slot;
  logic read1_fetch;
  logic [5:0] read1_index;
  logic read2_valid;
  logic [1:0] read2_slot;
  logic read2_fetch;
  logic [5:0] read2_index;
  logic [2:0] read_pointer;

  // request port
  logic [1:0] credit;
  logic [1:0] request_pointer;

  function automatic logic [5:0] block_words(input logic [5:0] width);
    block_words = width + {5'd0, width[0]};
  endfunction

  // returned entry
  logic [31:0] entry_last;
  logic [17:0] entry_offset;
  logic [5:0] entry_width;
  logic [7:0] entry_count;
  logic [5:0] entry_words;
  logic entry_empty;

  assign entry_last = table_rdata[31:0];
  assign entry_offset = table_rdata[49:32];
  assign entry_width = table_rdata[55:50];
  assign entry_count = table_rdata[63:56];
  assign entry_words = block_words(entry_width);
  assign entry_empty = (entry_count == 8'd0);

  // returned entry against the slot target
  logic entry_reaches;
  assign entry_reaches = {entry_last, 1'b1} > {target_id[read2_slot], target_match[read2_slot]};

  // read requests
  logic [3:0] fetch_allowed;
  logic [3:0] walk_want;
  logic [3:0] fetch_want;
  logic [3:0][5:0] walk_index;
  logic [3:0][6:0] probe;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      probe[s] = search_first[s] ? search_lo[s] : 7'((8'(search_lo[s]) + 8'(search_hi[s])) >> 1);
      walk_index[s] = (state[s] == W_READ) ? entry_dec[s][5:0] : probe[s][5:0];
      walk_want[s] = active[s] & ~walk_pending[s]
                   & ((state[s] == W_READ) | ((state[s] == W_SEARCH) & (search_lo[s] != search_hi[s])));
      // Hold the request side while the walker judges the entry at entry_req, because a jump rewrites entry_req.
      fetch_allowed[s] = ((state[s] == W_READ) | (state[s] == W_SEARCH) | (state[s] == W_DECODE))
                       & ((entry_req[s] != entry_dec[s]) | (state[s] == W_DECODE));
      fetch_want[s] = active[s] & fetch_allowed[s] & ~next_ready[s] & ~next_done[s]
                    & ~fetch_pending[s] & ~entry_req[s][6];
    end
  end

  // pick one table read, round robin
  logic [7:0] read_want;
  logic [2:0] read_pick;
  logic read_found;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      read_want[2 * s] = walk_want[s];
      read_want[2 * s + 1] = fetch_want[s];
    end
    read_pick = read_pointer;
    read_found = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (!read_found && read_want[3'(read_pointer + 3'(i))]) begin
        read_found = 1'b1;
        read_pick = 3'(read_pointer + 3'(i));
      end
    end
  end

  // fill writes to the table take the port first
  assign table_re = read_found & ~table_busy;
  assign table_raddr = read_pick[0] ? {read_pick[2:1], entry_req[read_pick[2:1]][5:0]}
                                    : {read_pick[2:1], walk_index[read_pick[2:1]]};

  // block request space
  // Words of dropped blocks whose answers are still in flight count as used, so that a late answer never
  // lands on a word that is still to be decoded.
  logic [3:0] block_want;
  logic [3:0] skip_want;
  logic [3:0][5:0] next_words;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [6:0] used_dec;
      logic [6:0] used_fill;
      next_words[s] = block_words(next_width[s]);
      used_dec = word_req[s] - word_dec[s];
      used_fill = word_req[s] - fill_word[s];
      skip_want[s] = active[s] & (state[s] == W_SKIP_REQ);
      block_want[s] = active[s] & next_ready[s] & fetch_allowed[s]
                    & ((used_dec + {1'b0, next_words[s]}) <= 7'd32)
                    & ((used_fill + {1'b0, next_words[s]}) <= 7'd32);
    end
  end

  // pick one request, round robin
  logic [3:0] request_want;
  logic [1:0] request_pick;
  logic request_found;
  logic request_grant;
  logic [3:0] granted;

  assign request_want = skip_want | block_want;

  always_comb begin
    request_pick = request_pointer;
    request_found = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (!request_found && request_want[2'(request_pointer + 2'(i))]) begin
        request_found = 1'b1;
        request_pick = 2'(request_pointer + 2'(i));
      end
    end
  end

  assign request_grant = request_found & (credit != 2'd0);

  always_comb begin
    granted = 4'd0;
    granted[request_pick] = request_grant;
  end

  // format the request
  logic [47:0] request_data;

  always_comb begin
    if (skip_want[request_pick]) begin
      request_data = {8'd0, 8'd16, window[request_pick], 6'd0, 2'b00, 1'b1, request_pick, lane_id};
    end else begin
      request_data = {8'd0, 3'd0, next_words[request_pick][5:1], 6'd0, next_offset[request_pick],
                      2'b00, 1'b0, request_pick, lane_id};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      breq_valid <= 1'b0;
      credit <= 2'(BREQ_CREDITS);
      request_pointer <= 2'd0;
    end else begin
      breq_valid <= request_grant;
      credit <= credit - {1'b0, request_grant} + {1'b0, breq_credit};
      if (request_grant) begin
        request_pointer <= request_pick + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_grant) begin
      breq_data <= request_data;
    end
  end

  // table read tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      read_pointer <= 3'd0;
    end else begin
      read1_valid <= table_re;
      read2_valid <= read1_valid;
      if (table_re) begin
        read_pointer <= read_pick + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read1_slot <= read_pick[2:1];
    read1_fetch <= read_pick[0];
    read1_index <= table_raddr[5:0];
    read2_slot <= read1_slot;
    read2_fetch <= read1_fetch;
    read2_index <= read1_index;
  end

  // match table returns to their reader
  logic [3:0] walk_return;
  logic [3:0] fetch_return;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      walk_return[s] = read2_valid & ~read2_fetch & (read2_slot == 2'(s)) & walk_pending[s] & active[s];
      fetch_return[s] = read2_valid & read2_fetch & (read2_slot == 2'(s)) & fetch_pending[s] & active[s];
      base_load[s] = walk_return[s] & (state[s] == W_READ) & ~entry_empty
                   & (union_slot[s] | entry_reaches);
    end
  end

  // per-slot walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        state[s] <= W_IDLE;
        active[s] <= 1'b0;
        union_slot[s] <= 1'b0;
        walk_pending[s] <= 1'b0;
        fetch_pending[s] <= 1'b0;
        next_ready[s] <= 1'b0;
        next_done[s] <= 1'b0;
        outstanding[s] <= 6'd0;
        quiet[s] <= 1'b1;
        stopping[s] <= 1'b0;
        guard[s] <= 3'd0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin

        // count answers outstanding
        outstanding[s] <= outstanding[s] + {5'd0, granted[s]} - {5'd0, fill_answered[s]};

        // track the table reads
        if (table_re && read_pick[2:1] == 2'(s)) begin
          if (read_pick[0]) begin
            fetch_pending[s] <= 1'b1;
          end else begin
            walk_pending[s] <= 1'b1;
          end
        end
        if (read2_valid && read2_slot == 2'(s)) begin
          if (read2_fetch) begin
            fetch_pending[s] <= 1'b0;
          end else begin
            walk_pending[s] <= 1'b0;
          end
        end

        // take the next entry to request
        if (fetch_return[s] && read2_index == entry_req[s][5:0]) begin
          if (entry_empty) begin
            next_done[s] <= 1'b1;
          end else begin
            next_ready[s] <= 1'b1;
            next_offset[s] <= entry_offset;
            next_width[s] <= entry_width;
          end
        end

        // send a request
        if (granted[s]) begin
          if (state[s] == W_SKIP_REQ) begin
            state[s] <= W_SKIP_WAIT;
            entry_dec[s] <= 7'd0;
            entry_req[s] <= 7'd0;
            next_ready[s] <= 1'b0;
            next_done[s] <= 1'b0;
          end else begin
            entry_req[s] <= entry_req[s] + 7'd1;
            word_req[s] <= word_req[s] + {1'b0, next_words[s]};
            next_ready[s] <= 1'b0;
          end
        end

        // skip window arrived
        if (skip_loaded[s] && state[s] == W_SKIP_WAIT) begin
          state[s] <= W_READ;
        end

        // judge the entry at the decode point
        if (walk_return[s] && state[s] == W_READ) begin
          if (entry_empty) begin
            state[s] <= W_END;
          end else if (union_slot[s] || entry_reaches) begin
            state[s] <= W_DECODE;
            width_q[s] <= entry_width;
            count_q[s] <= entry_count;
            prev_last[s] <= entry_last;
          end else if (entry_dec[s] != entry_req[s]) begin
            entry_dec[s] <= entry_dec[s] + 7'd1;
            word_dec[s] <= word_dec[s] + {1'b0, entry_words};
            prev_last[s] <= entry_last;
            if (entry_dec[s] == 7'd63) begin
              state[s] <= W_SKIP_REQ;
              window[s] <= window[s] + 18'd1;
            end
          end else begin
            state[s] <= W_SEARCH;
            prev_last[s] <= entry_last;
            search_lo[s] <= entry_dec[s] + 7'd1;
            search_hi[s] <= 7'd64;
            search_first[s] <= 1'b1;
          end
        end

        // narrow the search
        if (walk_return[s] && state[s] == W_SEARCH) begin
          search_first[s] <= 1'b0;
          if (entry_empty || entry_reaches) begin
            search_hi[s] <= probe[s];
          end else begin
            search_lo[s] <= probe[s] + 7'd1;
            prev_last[s] <= entry_last;
          end
        end

        // jump to the block found
        if (state[s] == W_SEARCH && !walk_pending[s] && search_lo[s] == search_hi[s]) begin
          entry_dec[s] <= search_lo[s];
          entry_req[s] <= search_lo[s];
          next_ready[s] <= 1'b0;
          if (search_lo[s][6]) begin
            state[s] <= W_SKIP_REQ;
            window[s] <= window[s] + 18'd1;
          end else begin
            state[s] <= W_READ;
          end
        end

        // block decoded
        if (blk_done[s] && state[s] == W_DECODE) begin
          entry_dec[s] <= entry_dec[s] + 7'd1;
          word_dec[s] <= word_dec[s] + {1'b0, block_words(width_q[s])};
          if (entry_dec[s] == 7'd63) begin
            state[s] <= W_SKIP_REQ;
            window[s] <= window[s] + 18'd1;
          end else begin
            state[s] <= W_READ;
          end
        end

        // report quiet after a stop
        if (stopping[s]) begin
          if (guard[s] != GUARD_LAST) begin
            guard[s] <= guard[s] + 3'd1;
          end else if (outstanding[s] == 6'd0) begin
            quiet[s] <= 1'b1;
            stopping[s] <= 1'b0;
          end
        end

        // stop the slot
        if (slot_stop[s]) begin
          state[s] <= W_IDLE;
          active[s] <= 1'b0;
          next_ready[s] <= 1'b0;
          if (!quiet[s]) begin
            stopping[s] <= 1'b1;
            guard[s] <= 3'd0;
          end
        end

        // start the slot
        if (slot_start[s] && start_part) begin
          state[s] <= W_SKIP_REQ;
          active[s] <= 1'b1;
          union_slot[s] <= start_union;
          window[s] <= 18'd0;
          entry_dec[s] <= 7'd0;
          entry_req[s] <= 7'd0;
          word_dec[s] <= 7'd0;
          word_req[s] <= 7'd0;
          prev_last[s] <= 32'd0;
          next_ready[s] <= 1'b0;
          next_done[s] <= 1'b0;
          quiet[s] <= 1'b0;
          stopping[s] <= 1'b0;
        end
      end
    end
  end

  // outputs
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_decode[s] = (state[s] == W_DECODE);
      slot_end[s] = (state[s] == W_END);
      slot_idle[s] = (outstanding[s] == 6'd0);
    end
  end

  assign cmd_quiet = quiet;
  assign slot_active = active;
  assign slot_union = union_slot;
  assign blk_width = width_q;
  assign blk_count = count_q;
  assign blk_word = word_dec;
  assign base_value = prev_last;

endmodule

// Match queue and result arbiter

module pli_result_arb (
  input  logic         clk,
  input  logic         rst_n,

  // union beats from the merge network
  input  logic         union_valid,
  output logic         union_ready,
  input  logic [255:0] union_id,
  input  logic [7:0]   union_mask,
  input  logic         union_last,
  input  logic [1:0]   union_slot,
  output logic         union_end,

  // matches and last beats of intersections
  input  logic         push_valid,
  input  logic [1:0]   push_slot,
  input  logic         push_last,
  input  logic [31:0]  push_id,
  output logic         push_room,

  // queries with an empty mask
  input  logic         empty_valid,
  input  logic [1:0]   empty_slot,

  // result port
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_id,
  output logic [7:0]   res_mask,
  output logic [1:0]   res_slot,
  output logic         res_last,

  // last beat taken by the host
  output logic         done_valid,
  output logic [1:0]   done_slot
);

  import pli_pkg::*;

  localparam int POINTER_BITS = $clog2(MATCH_DEPTH);
  localparam int COUNT_BITS = $clog2(MATCH_DEPTH + 1);
  localparam int BEAT_BITS = 256 + 8 + 2 + 1;

  // match queue
  logic [1:0]              queue_slot [MATCH_DEPTH];
  logic                    queue_last [MATCH_DEPTH];
  logic [31:0]             queue_id [MATCH_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   queue_count;
  logic                    queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queue_count <= queue_count + COUNT_BITS'(push_valid) - COUNT_BITS'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue_slot[write_pointer] <= push_slot;
      queue_last[write_pointer] <= push_last;
      queue_id[write_pointer] <= push_id;
    end
  end

  // Room is judged on the registered count, so a pop in the same cycle does not count
  assign push_room = queue_count != COUNT_BITS'(MATCH_DEPTH);

  // empty queries waiting for their last beat
  logic [3:0] empty_pending;
  logic [1:0] empty_pick;
  logic       empty_grant;

  always_comb begin
    empty_pick = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (empty_pending[s]) begin
        empty_pick = 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_pending <= '0;
    end else begin
      if (empty_grant) begin
        empty_pending[empty_pick] <= 1'b0;
      end
      if (empty_valid) begin
        empty_pending[empty_slot] <= 1'b1;
      end
    end
  end

  // Grant the three sources in turn
  logic       skid_ready;
  logic [2:0] request;
  logic [2:0] grant;
  logic [2:0] last_grant;

  assign request = {|empty_pending, queue_count != '0, union_valid};

  always_comb begin
    grant = 3'b000;
    if (skid_ready) begin
      for (int i = 1; i <= 3; i++) begin
        for (int j = 0; j < 3; j++) begin
          if (grant == 3'b000 && last_grant[(j + 3 - i) % 3] && request[j]) begin
            grant[j] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 3'b100;
      union_end <= 1'b0;
    end else begin
      if (|grant) begin
        last_grant <= grant;
      end
      union_end <= grant[0] & union_last;
    end
  end

  assign union_ready = grant[0];
  assign queue_pop = grant[1];
  assign empty_grant = grant[2];

  // beat into the result buffer
  logic [BEAT_BITS-1:0] beat;
  logic [31:0]          queue_head_id;
  logic [1:0]           queue_head_slot;
  logic                 queue_head_last;

  assign queue_head_id = queue_id[read_pointer];
  assign queue_head_slot = queue_slot[read_pointer];
  assign queue_head_last = queue_last[read_pointer];

  always_comb begin
    beat = '0;
    if (grant[0]) begin
      beat = {union_id, union_mask, union_slot, union_last};
    end else if (grant[1]) begin
      beat = {224'h0, queue_head_id, 7'h00, !queue_head_last, queue_head_slot, queue_head_last};
    end else begin
      beat = {256'h0, 8'h00, empty_pick, 1'b1};
    end
  end

  // result buffer, cleared in reset so the port is known while res_valid is low
  logic [BEAT_BITS-1:0] port_beat;

  pli_skid #(
    .WIDTH(BEAT_BITS),
    .CLEAR_WIDTH(BEAT_BITS)
  ) u_res_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(|grant),
    .in_ready(skid_ready),
    .in_data(beat),
    .out_valid(res_valid),
    .out_ready(res_ready),
    .out_data(port_beat)
  );

  assign {res_id, res_mask, res_slot, res_last} = port_beat;

  // Register the host's acceptance of a last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= res_valid & res_ready & res_last;
    end
  end

  always_ff @(posedge clk) begin
    done_slot <= res_slot;
  end

endmodule

// Lane fill buffer and memory writes

module pli_lane_fill
  import pli_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic fill_valid,
  input  logic [1:0] fill_slot,
  input  logic fill_kind,
  input  logic fill_last,
  input  logic [255:0] fill_data,
  output logic fill_credit,
  output logic fill_drop,

  input  logic [3:0] slot_start,
  input  logic [3:0] slot_active,
  input  logic [3:0] slot_idle,

  output logic [3:0][6:0] fill_word,
  output logic [3:0] fill_answered,
  output logic [3:0] skip_loaded,
  output logic table_busy,

  output logic buf_we,
  output logic [6:0] buf_waddr,
  output logic [127:0] buf_wdata,
  output logic table_we,
  output logic [7:0] table_waddr,
  output logic [63:0] table_wdata
);

  // fill port register
  logic fill_valid_q;
  logic [1:0] fill_slot_q;
  logic fill_kind_q;
  logic fill_last_q;
  logic [255:0] fill_data_q;

  always_ff @(posedge clk) begin
    fill_valid_q <= fill_valid;
    fill_slot_q <= fill_slot;
    fill_kind_q <= fill_kind;
    fill_last_q <= fill_last;
    fill_data_q <= fill_data;
  end

  // beat buffer
  logic [FILL_CREDITS-1:0][255:0] beat_data;
  logic [FILL_CREDITS-1:0][1:0] beat_slot;
  logic [FILL_CREDITS-1:0] beat_kind;
  logic [FILL_CREDITS-1:0] beat_last;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] beats;

  logic head_valid;
  logic [255:0] head_data;
  logic [1:0] head_slot;
  logic head_kind;
  logic head_last;

  assign head_valid = (beats != 3'd0);
  assign head_data = beat_data[read_pointer];
  assign head_slot = beat_slot[read_pointer];
  assign head_kind = beat_kind[read_pointer];
  assign head_last = beat_last[read_pointer];

  always_ff @(posedge clk) begin
    if (fill_valid_q) begin
      beat_data[write_pointer] <= fill_data_q;
      beat_slot[write_pointer] <= fill_slot_q;
      beat_kind[write_pointer] <= fill_kind_q;
      beat_last[write_pointer] <= fill_last_q;
    end
  end

  // drain the head beat
  logic [1:0] phase;
  logic [3:0][5:0] skip_entry;
  logic drop;
  logic discard;
  logic write;
  logic pop;

  assign drop = head_valid & (phase == 2'd0) & slot_idle[head_slot];
  assign discard = head_valid & (phase == 2'd0) & ~slot_idle[head_slot] & ~slot_active[head_slot];
  assign write = head_valid & ~drop & ~discard;
  assign pop = drop | discard
             | (write & ~head_kind & (phase == 2'd1))
             | (write & head_kind & (phase == 2'd3));

  assign buf_we = write & ~head_kind;
  assign buf_waddr = {head_slot, fill_word[head_slot][4:0]};
  assign buf_wdata = phase[0] ? head_data[255:128] : head_data[127:0];

  assign table_we = write & head_kind;
  assign table_waddr = {head_slot, skip_entry[head_slot]};
  assign table_wdata = head_data[64 * phase +: 64];

  // hold table reads back while a skip beat waits
  assign table_busy = head_valid & head_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      beats <= 3'd0;
      phase <= 2'd0;
      fill_credit <= 1'b0;
      fill_drop <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        fill_word[s] <= 7'd0;
        skip_entry[s] <= 6'd0;
      end
    end else begin
      if (fill_valid_q) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      beats <= beats + {2'd0, fill_valid_q} - {2'd0, pop};
      fill_credit <= pop;
      fill_drop <= drop;

      // step through the words or entries of a beat
      if (pop) begin
        phase <= 2'd0;
      end else if (write) begin
        phase <= phase + 2'd1;
      end

      for (int s = 0; s < 4; s++) begin
        if (slot_start[s]) begin
          fill_word[s] <= 7'd0;
          skip_entry[s] <= 6'd0;
        end else begin
          if (buf_we && head_slot == 2'(s)) begin
            fill_word[s] <= fill_word[s] + 7'd1;
          end
          if (table_we && head_slot == 2'(s)) begin
            skip_entry[s] <= skip_entry[s] + 6'd1;
          end
        end
      end
    end
  end

  // report finished answers
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      fill_answered[s] = pop & ~drop & head_last & (head_slot == 2'(s));
      skip_loaded[s] = pop & write & head_kind & head_last & (head_slot == 2'(s));
    end
  end

endmodule

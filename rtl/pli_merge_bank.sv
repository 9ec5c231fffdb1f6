// Merge network bank

module pli_merge_bank #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             push,
  input  logic             push_end,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             valid,
  output logic             full
);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] slot;
  logic             taken;

  // head is always entry 0
  assign head = entry[0];
  assign valid = filled[0];
  assign full = filled[DEPTH-1];

  // pop of an empty bank is ignored
  assign taken = pop & filled[0];
  assign kept = taken ? filled >> 1 : filled;

  // append behind the kept entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    if (i == 0) begin : g_first
      assign slot[i] = !kept[i];
    end else begin : g_next
      assign slot[i] = kept[i-1] && !kept[i];
    end
  end

  // store end items too, they are never marked filled
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (push && slot[i])
          entry[i] <= push_data;
        else if (taken)
          entry[i] <= entry[i + 1];
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (push && slot[i])
          entry[i] <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      filled <= '0;
    else
      filled <= kept | (push && !push_end ? slot : '0);
  end

  // check overflow
  always_ff @(posedge clk) begin
    if (rst_n && !clear)
      assert (!(push && !push_end && slot == '0));
  end

endmodule

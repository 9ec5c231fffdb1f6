// Two-entry skid buffer

module pli_skid #(
  parameter int WIDTH = 1,
  parameter int CLEAR_WIDTH = 0
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             ready_q;
  logic             take;
  logic             advance;
  logic             spare_next;

  assign take = in_valid & ready_q;
  assign advance = !head_valid | out_ready;
  assign spare_next = advance ? 1'b0 : (spare_valid | take);

  // Hold ready low through reset, so the first transfer comes one cycle after release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (advance) begin
        head_valid <= spare_valid | take;
      end
      spare_valid <= spare_next;
      ready_q <= !spare_next;
    end
  end

  // move data
  logic             head_load;
  logic [WIDTH-1:0] head_next;

  assign head_load = advance & (spare_valid | take);
  assign head_next = spare_valid ? spare_data : in_data;

  always_ff @(posedge clk) begin
    if (ready_q) begin
      spare_data <= in_data;
    end
  end

  // Clear the low CLEAR_WIDTH bits of the head in reset, so a port's outputs are known while its valid
  // is low. The other bits follow their valid.
  for (genvar i = 0; i < WIDTH; i++) begin : g_head
    if (i < CLEAR_WIDTH) begin : g_clear
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          head_data[i] <= 1'b0;
        end else if (head_load) begin
          head_data[i] <= head_next[i];
        end
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (head_load) begin
          head_data[i] <= head_next[i];
        end
      end
    end
  end

  assign in_ready = ready_q;
  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule

// Fill distributor

module pli_fill_dist #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // fill port
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,
  input  logic [2:0]   fill_lane,
  input  logic [1:0]   fill_slot,
  input  logic         fill_kind,
  input  logic         fill_last,

  // beat register, straight to the lanes
  output logic [7:0]   lane_valid,
  output logic [255:0] beat_data,
  output logic [1:0]   beat_slot,
  output logic         beat_kind,
  output logic         beat_last,
  input  logic [7:0]   lane_credit,

  // beat for a lane that is not built
  output logic         drop
);

  import pli_pkg::*;

  localparam logic [7:0] PRESENT = 8'((1 << LANES) - 1);
  localparam int CREDIT_BITS = $clog2(FILL_CREDITS + 1);

  // The held beat's lane is one-hot and zero when the register is empty. While the register holds a
  // beat, ready_q is set exactly when that beat's lane has a credit, so the beat leaves in any cycle
  // with ready_q set and a new one can take its place.
  logic [7:0]             beat_lane;
  logic                   ready_q;
  logic [CREDIT_BITS-1:0] credit [8];

  logic                   take;
  logic [7:0]             take_lane;
  logic [7:0]             next_lane;
  logic [7:0]             credit_free;

  assign take = fill_valid & ready_q;
  assign lane_valid = beat_lane & {8{ready_q}};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      take_lane[k] = fill_valid & (fill_lane == 3'(k)) & PRESENT[k];
    end
  end

  assign next_lane = ready_q ? take_lane : beat_lane;

  // count credits a cycle ahead
  logic [CREDIT_BITS-1:0] credit_next [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      credit_next[k] = credit[k] - CREDIT_BITS'(lane_valid[k]) + CREDIT_BITS'(lane_credit[k] & PRESENT[k]);
      credit_free[k] = credit_next[k] != '0;
    end
  end

  // Raise ready for the next cycle when the register will be empty or its beat will have a credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_lane <= '0;
      ready_q <= 1'b0;
      drop <= 1'b0;
      for (int k = 0; k < 8; k++) begin
        credit[k] <= CREDIT_BITS'(FILL_CREDITS);
      end
    end else begin
      beat_lane <= next_lane;
      ready_q <= !(|(next_lane & ~credit_free));
      drop <= take & !PRESENT[fill_lane];
      for (int k = 0; k < 8; k++) begin
        credit[k] <= credit_next[k];
      end
    end
  end

  // beat register
  always_ff @(posedge clk) begin
    if (take) begin
      beat_data <= fill_data;
      beat_slot <= fill_slot;
      beat_kind <= fill_kind;
      beat_last <= fill_last;
    end
  end

  assign fill_ready = ready_q;

  // A lane never holds more beats than its credits
  for (genvar k = 0; k < 8; k++) begin : g_check
    always @(posedge clk) begin
      if (rst_n) begin
        credit_bound: assert (credit[k] <= CREDIT_BITS'(FILL_CREDITS));
      end
    end
  end

endmodule

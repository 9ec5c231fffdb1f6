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

  // trunk to the lanes
  output logic [7:0]   trunk_valid,
  output logic [255:0] trunk_data,
  output logic [1:0]   trunk_slot,
  output logic         trunk_kind,
  output logic         trunk_last,
  input  logic [7:0]   lane_credit,

  // beat for a lane that is not built
  output logic         drop
);

  import pli_pkg::*;

  localparam logic [7:0] PRESENT = 8'((1 << LANES) - 1);
  localparam int CREDIT_BITS = $clog2(FILL_CREDITS + 1);
  localparam int BEAT_BITS = 256 + 3 + 2 + 1 + 1;

  // port buffer
  logic                 head_valid;
  logic                 head_ready;
  logic [BEAT_BITS-1:0] head_beat;
  logic [255:0]         head_data;
  logic [2:0]           head_lane;
  logic [1:0]           head_slot;
  logic                 head_kind;
  logic                 head_last;

  pli_skid #(
    .WIDTH(BEAT_BITS)
  ) u_fill_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(fill_valid),
    .in_ready(fill_ready),
    .in_data({fill_data, fill_lane, fill_slot, fill_kind, fill_last}),
    .out_valid(head_valid),
    .out_ready(head_ready),
    .out_data(head_beat)
  );

  assign {head_data, head_lane, head_slot, head_kind, head_last} = head_beat;

  // Send a beat only to a lane with a free buffer entry, and drop one for an absent lane
  logic [CREDIT_BITS-1:0] credit [8];
  logic                   lane_built;
  logic                   lane_free;
  logic                   send;
  logic                   discard;

  assign lane_built = PRESENT[head_lane];
  assign lane_free = credit[head_lane] != '0;
  assign send = head_valid & lane_built & lane_free;
  assign discard = head_valid & !lane_built;
  assign head_ready = send | discard;

  // credit counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        credit[k] <= CREDIT_BITS'(FILL_CREDITS);
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        credit[k] <= credit[k] - CREDIT_BITS'(send && head_lane == 3'(k)) + CREDIT_BITS'(lane_credit[k] & PRESENT[k]);
      end
    end
  end

  // trunk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trunk_valid <= '0;
      drop <= 1'b0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        trunk_valid[k] <= send && head_lane == 3'(k);
      end
      drop <= discard;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      trunk_data <= head_data;
      trunk_slot <= head_slot;
      trunk_kind <= head_kind;
      trunk_last <= head_last;
    end
  end

endmodule

// Block-request arbiter

module pli_breq_arb #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // requests from the lanes
  input  logic [7:0]   lane_valid,
  input  logic [383:0] lane_data,
  output logic [7:0]   lane_credit,

  // request port
  output logic         breq_valid,
  input  logic         breq_ready,
  output logic [47:0]  breq_data
);

  localparam logic [7:0] PRESENT = 8'((1 << LANES) - 1);

  // Keep only the fields a lane fills in, and rebuild the lane number from the position
  logic [7:0]  hold_valid;
  logic [1:0]  hold_slot [8];
  logic        hold_kind [8];
  logic [23:0] hold_offset [8];
  logic [7:0]  hold_beats [8];

  logic        skid_ready;
  logic [7:0]  choice;
  logic [7:0]  grant;
  logic [7:0]  above_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= (hold_valid & ~grant) | (lane_valid & PRESENT);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (lane_valid[k]) begin
        hold_slot[k] <= lane_data[48*k+3 +: 2];
        hold_kind[k] <= lane_data[48*k+5];
        hold_offset[k] <= lane_data[48*k+8 +: 24];
        hold_beats[k] <= lane_data[48*k+32 +: 8];
      end
    end
  end

  // Round robin: the lowest waiting lane above the last one served, else the lowest waiting lane.
  // The choice does not wait for the buffer's ready, which only gates the grant.
  logic [7:0] upper;
  logic [7:0] first_upper;
  logic [7:0] first_any;

  assign upper = hold_valid & above_last;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      first_upper[k] = upper[k];
      first_any[k] = hold_valid[k];
      for (int j = 0; j < k; j++) begin
        first_upper[k] = first_upper[k] & !upper[j];
        first_any[k] = first_any[k] & !hold_valid[j];
      end
    end
  end

  assign choice = (|upper) ? first_upper : first_any;
  assign grant = choice & {8{skid_ready}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
      lane_credit <= '0;
    end else begin
      if (|grant) begin
        for (int k = 0; k < 8; k++) begin
          above_last[k] <= |(grant & ((8'h01 << k) - 8'h01));
        end
      end
      lane_credit <= grant;
    end
  end

  // request buffer
  logic [47:0] request;

  always_comb begin
    request = '0;
    for (int k = 0; k < 8; k++) begin
      request = request | ({48{choice[k]}} & {8'h00, hold_beats[k], hold_offset[k], 2'b00, hold_kind[k], hold_slot[k], 3'(k)});
    end
  end

  pli_skid #(
    .WIDTH(48)
  ) u_breq_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(|grant),
    .in_ready(skid_ready),
    .in_data(request),
    .out_valid(breq_valid),
    .out_ready(breq_ready),
    .out_data(breq_data)
  );

  // A lane holds one credit, so its holding register is empty whenever it sends
  for (genvar k = 0; k < 8; k++) begin : g_check
    always @(posedge clk) begin
      if (rst_n && lane_valid[k]) begin
        one_request: assert (!hold_valid[k] || grant[k]);
      end
    end
  end

endmodule

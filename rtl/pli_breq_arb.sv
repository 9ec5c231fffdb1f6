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

  // One pending bit a lane. The lane holds its request on its breq_data pins until the credit for it
  // returns, so the grant reads the fields straight from the pins.
  logic [7:0]  pending;
  logic        skid_ready;
  logic [7:0]  choice;
  logic [7:0]  grant;
  logic [7:0]  above_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~grant) | (lane_valid & PRESENT);
    end
  end

  // Round robin: the lowest waiting lane above the last one served, else the lowest waiting lane.
  // The choice does not wait for the buffer's ready, which only gates the grant.
  logic [7:0] upper;
  logic [7:0] first_upper;
  logic [7:0] first_any;

  assign upper = pending & above_last;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      first_upper[k] = upper[k];
      first_any[k] = pending[k];
      for (int j = 0; j < k; j++) begin
        first_upper[k] = first_upper[k] & !upper[j];
        first_any[k] = first_any[k] & !pending[j];
      end
    end
  end

  assign choice = (|upper) ? first_upper : first_any;
  assign grant = choice & {8{skid_ready}};

  // Some lane is chosen whenever one waits, so the buffer's load skips the priority logic
  logic any_pending;

  assign any_pending = |pending;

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

  // Select the granted lane's fields, and rebuild the lane number from the position
  logic [37:0] request;
  logic [37:0] request_out;

  always_comb begin
    request = '0;
    for (int k = 0; k < 8; k++) begin
      request = request | ({38{choice[k]}} & {lane_data[48*k+32 +: 8], lane_data[48*k+8 +: 24],
                                              lane_data[48*k+5], lane_data[48*k+3 +: 2], 3'(k)});
    end
  end

  // request buffer, without the reserved bits, cleared in reset so breq_data is known
  pli_skid #(
    .WIDTH(38),
    .CLEAR_WIDTH(38)
  ) u_breq_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(any_pending & skid_ready),
    .in_ready(skid_ready),
    .in_data(request),
    .out_valid(breq_valid),
    .out_ready(breq_ready),
    .out_data(request_out)
  );

  assign breq_data = {8'h00, request_out[37:30], request_out[29:6], 2'b00, request_out[5], request_out[4:3],
                      request_out[2:0]};

  // Check that a lane sends only with its credit back and holds its pins while it waits
  for (genvar k = 0; k < 8; k++) begin : g_check
    always @(posedge clk) begin
      if (rst_n && lane_valid[k]) begin
        one_request: assert (!pending[k] || grant[k]);
      end
      if (rst_n && pending[k] && !lane_valid[k]) begin
        held_request: assert (lane_data[48*k +: 48] == $past(lane_data[48*k +: 48]));
      end
    end
  end

endmodule

// Stream credit return

module pli_merge_credit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] freed,
  output logic       credit,
  output logic       idle
);

  logic [2:0] pending;
  logic [2:0] total;

  // one credit a cycle, the rest waits
  assign total = pending + 3'(freed);
  assign idle = pending == '0 && !credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      credit <= 1'b0;
    end else begin
      pending <= total - 3'(total != '0);
      credit <= total != '0;
    end
  end

endmodule

// Simulation model of fakeregfile_128x64

module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire [6:0]  waddr_in,
  input  wire [6:0]  raddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg    [63:0] mem [0:127];
  reg    [63:0] stuck_mask;
  reg    [63:0] stuck_value;
  reg    [6:0]  stuck_addr;
  reg           stuck_all;
  wire   [63:0] word_stuck;
  wire   [63:0] word_bridge;
  string        stuck_macro;
  string        instance_name;
  integer       stuck_bit;
  integer       stuck_level;
  integer       position;
  reg    [63:0] bridge_mask;

  // Compare instance paths without escapes, spaces or leading "u_" on each name. A flattened
  // netlist names a macro inside a wrapper u_<wrapper>.u_macro, one "u_" more than the RTL path.
  function automatic string canonical_path(input string path);
    string result;
    string part;
    integer index;
    result = "";
    part = "";
    for (index = 0; index <= path.len(); index = index + 1) begin
      if (index == path.len() || path[index] == ".") begin
        while (part.len() > 2 && part.substr(0, 1) == "u_")
          part = part.substr(2, part.len() - 1);
        result = (result.len() == 0) ? part : {result, ".", part};
        part = "";
      end else if (path[index] != "\\" && path[index] != " ") begin
        part = {part, string'(path[index])};
      end
    end
    return result;
  endfunction

  // plant a stuck bit when the plusargs name this instance
  initial begin
    stuck_mask = 64'h0;
    stuck_value = 64'h0;
    stuck_addr = 7'h0;
    stuck_all = 1'b1;
    bridge_mask = 64'h0;
    instance_name = canonical_path($sformatf("%m"));
    if ($value$plusargs("stuck_macro=%s", stuck_macro) && $value$plusargs("stuck_bit=%d", stuck_bit)) begin
      stuck_macro = canonical_path(stuck_macro);
      for (position = 0; position + stuck_macro.len() <= instance_name.len(); position = position + 1) begin
        if (instance_name.substr(position, position + stuck_macro.len() - 1) == stuck_macro) begin
          stuck_mask = 64'h1 << stuck_bit;
        end
      end
      // A bridge ties the bit to the one below it, so a write keeps it only where both are 1. Solid data
      // backgrounds never show it, and only a checkerboard of the right phase does.
      if ($value$plusargs("stuck_bridge=%d", stuck_level) && stuck_level != 0) begin
        bridge_mask = stuck_mask;
        stuck_mask = 64'h0;
      end
      if ($value$plusargs("stuck_value=%d", stuck_level)) begin
        stuck_value = (stuck_level != 0) ? stuck_mask : 64'h0;
      end
      if ($value$plusargs("stuck_addr=%d", stuck_level)) begin
        stuck_addr = stuck_level[6:0];
        stuck_all = 1'b0;
      end
    end
  end

  // stuck bits of this word
  assign word_stuck = (stuck_all || waddr_in == stuck_addr) ? stuck_mask : 64'h0;
  assign word_bridge = (stuck_all || waddr_in == stuck_addr) ? bridge_mask : 64'h0;

  // write the bits that the mask enables
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in & ~word_stuck)
                     | (wdata_in & wmask_in & ~word_stuck & ~word_bridge) | (stuck_value & word_stuck)
                     | (wdata_in & (wdata_in << 1) & wmask_in & word_bridge);
    end
  end

  // read, unknown when the same word is written at this edge
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule

// Simulation model of fakeram_256x64

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg    [63:0] mem [0:255];
  reg    [63:0] stuck_mask;
  reg    [63:0] stuck_value;
  reg    [7:0]  stuck_addr;
  reg           stuck_all;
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
    stuck_addr = 8'h0;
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
        stuck_addr = stuck_level[7:0];
        stuck_all = 1'b0;
      end
    end
  end

  // write replaces the word, a read returns the word before the write
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        if (stuck_all || addr_in == stuck_addr) begin
          mem[addr_in] <= (wd_in & ~stuck_mask & ~bridge_mask) | stuck_value | (wd_in & (wd_in << 1) & bridge_mask);
        end else begin
          mem[addr_in] <= wd_in;
        end
      end
    end
  end

endmodule

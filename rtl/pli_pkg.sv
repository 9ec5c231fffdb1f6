// Rila-PLI shared constants

package pli_pkg;

  // query slots and lanes
  localparam int SLOTS = 4;
  localparam int MAX_LANES = 8;

  // per-slot memory regions
  localparam int SKIP_ENTRIES = 64;
  localparam int BUF_WORDS = 32;

  // credit depths across the lane boundary
  localparam int FILL_CREDITS = 4;
  localparam int STRM_CREDITS = 5;
  localparam int BREQ_CREDITS = 1;

  // intersection matches waiting for the result port
  localparam int MATCH_DEPTH = 4;

  // lanes report a slot quiet no earlier than this many cycles after a stop
  localparam int STOP_GUARD = 6;

  // ring register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_BIST_FAIL0 = 8'h03;
  localparam logic [7:0] REG_BIST_FAIL1 = 8'h04;
  localparam logic [7:0] REG_FILL_DROPS = 8'h05;
  localparam logic [7:0] REG_LANES = 8'h06;
  localparam logic [15:0] ENGINE_ID = 16'h504C;

  // ring status codes
  localparam logic [1:0] RING_NONE = 2'd0;
  localparam logic [1:0] RING_DONE = 2'd1;
  localparam logic [1:0] RING_RETRY = 2'd2;
  localparam logic [1:0] RING_ERROR = 2'd3;

endpackage

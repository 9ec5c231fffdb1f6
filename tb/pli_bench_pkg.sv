// Rila-PLI testbench common parts

package pli_bench_pkg;
  import pli_model_pkg::*;

  localparam longint NO_REQUEST = 64'h7FFF_FFFF_FFFF_FFFF;

  int errors = 0;
  longint cycle = 0;
  string test_name = "";

  // mark the engine and its ring node known once a reset has acted
  bit engine_defined = 1'b0;
  bit ring_defined = 1'b0;

  function automatic void bench_fail(string what);
    errors++;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, what);
    $error("%s cycle %0d: %s", test_name, cycle, what);
    if (errors >= 20) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void progress(string what);
    $display("[%0d] %s: %s", cycle, test_name, what);
  endfunction

  // hand queries from the host to the fabric
  class pli_images;
    pli_query presented[$];
    pli_query current[SLOTS];
    pli_query previous[SLOTS];
    longint oldest_request[SLOTS];
    longint ended_at[SLOTS];
    int lanes;

    function new();
      lanes = MAX_LANES;
      for (int s = 0; s < SLOTS; s++) begin
        current[s] = null;
        previous[s] = null;
        oldest_request[s] = NO_REQUEST;
        ended_at[s] = -1;
      end
    endfunction
  endclass

  // hold one answer of the fabric, or beats that no request asked for
  class pli_answer;
    int number;
    int lane;
    int slot;
    bit kind;
    int offset;
    int beats;
    bit stray;
    bit [255:0] data[$];
    longint ready_cycle;
    longint requested_at;
    bit late;
    int sent;

    function new();
      sent = 0;
      ready_cycle = 0;
      requested_at = 0;
      late = 1'b0;
    endfunction
  endclass

endpackage

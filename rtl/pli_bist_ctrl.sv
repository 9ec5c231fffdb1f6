// Memory BIST controller

module pli_bist_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mbist_en,
  input  logic       start,
  output logic       running,
  output logic       done,
  output logic       bist_valid,
  output logic       bist_write,
  output logic [7:0] bist_addr,
  output logic       bist_invert,
  output logic       bist_checker,
  output logic       bist_clear
);

  // Cycles from the last operation to done. The last read still has to pass the bus
  // stage, the lane port, the collar, the macro, the capture register, the compare
  // and the fail collection, about eight cycles, so done waits twice that.
  localparam int DRAIN_CYCLES = 16;
  localparam logic [2:0] LAST_ELEMENT = 3'd7;

  logic       running_q;
  logic       done_q;
  logic       clear_q;
  logic       active_q;
  logic [2:0] element_q;
  logic [7:0] addr_q;
  logic       second_q;
  logic [4:0] drain_q;
  logic       valid_q;
  logic       write_q;
  logic [7:0] op_addr_q;
  logic       invert_q;
  logic       checker_q;

  logic       two_ops;
  logic       descending;
  logic       next_descending;
  logic       op_write;
  logic       op_invert;
  logic       op_checker;
  logic       element_end;
  logic       begin_run;

  // decode the March element
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0,
  // 6 up write checkerboard, 7 up read checkerboard
  always_comb begin
    two_ops = element_q inside {3'd1, 3'd2, 3'd3, 3'd4};
    descending = element_q inside {3'd3, 3'd4};
    next_descending = element_q inside {3'd2, 3'd3};
    op_write = (element_q == 3'd0) || (element_q == 3'd6) || (two_ops && second_q);
    op_checker = element_q[2] && element_q[1];
    unique case (element_q)
      3'd1, 3'd3: op_invert = second_q;
      3'd2, 3'd4: op_invert = ~second_q;
      default:    op_invert = 1'b0;
    endcase
    element_end = (descending ? addr_q == 8'h00 : addr_q == 8'hFF) && (second_q || !two_ops);
  end

  assign begin_run = start && mbist_en && !running_q;

  // sequence the run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      done_q <= 1'b0;
      clear_q <= 1'b0;
      active_q <= 1'b0;
      element_q <= 3'd0;
      addr_q <= 8'h00;
      second_q <= 1'b0;
      drain_q <= 5'd0;
    end else begin
      clear_q <= begin_run;
      if (begin_run) begin
        running_q <= 1'b1;
        done_q <= 1'b0;
        active_q <= 1'b1;
        element_q <= 3'd0;
        addr_q <= 8'h00;
        second_q <= 1'b0;
        drain_q <= 5'(DRAIN_CYCLES - 1);
      end else if (active_q) begin
        if (two_ops && !second_q) begin
          second_q <= 1'b1;
        end else begin
          second_q <= 1'b0;
          if (element_end) begin
            element_q <= element_q + 3'd1;
            addr_q <= next_descending ? 8'hFF : 8'h00;
            active_q <= element_q != LAST_ELEMENT;
          end else if (descending) begin
            addr_q <= addr_q - 8'd1;
          end else begin
            addr_q <= addr_q + 8'd1;
          end
        end
      end else if (running_q) begin
        if (drain_q == 5'd0) begin
          running_q <= 1'b0;
          done_q <= 1'b1;
        end else begin
          drain_q <= drain_q - 5'd1;
        end
      end
    end
  end

  // register the operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      write_q <= 1'b0;
      op_addr_q <= 8'h00;
      invert_q <= 1'b0;
      checker_q <= 1'b0;
    end else begin
      valid_q <= active_q;
      write_q <= op_write;
      op_addr_q <= addr_q;
      invert_q <= op_invert;
      checker_q <= op_checker;
    end
  end

  assign running = running_q;
  assign done = done_q;
  assign bist_clear = clear_q;
  assign bist_valid = valid_q;
  assign bist_write = write_q;
  assign bist_addr = op_addr_q;
  assign bist_invert = invert_q;
  assign bist_checker = checker_q;

endmodule

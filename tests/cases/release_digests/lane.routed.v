module release_case (input a, output y);
  assign y = a;
endmodule

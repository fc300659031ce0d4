// Bad case for the X check: mem_in_credit is cut from its driver and floats from time zero.
module xcheck_undriven;

  initial begin
    force dcc_xcheck_tb.mem_in_credit = 1'bz;
  end

endmodule

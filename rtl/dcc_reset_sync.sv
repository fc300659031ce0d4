// Reset synchronizer: asynchronous assertion is sampled, release is two flops late.
module dcc_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out    // active high, synchronous to clk
);

  logic stage1;
  logic stage2;

  // Plain flops with no asynchronous reset, because the kit's scan flops have none.
  // The reset is held for at least two clock edges by the specification.
  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  assign reset_out = ~stage2;

endmodule

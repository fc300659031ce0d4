// Round-robin arbiter over a request vector, one-hot grant.
module dcc_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,   // the grant is taken this cycle
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] priority_mask;    // requests above the last grant
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  // LOWEST REQUEST ABOVE THE POINTER, ELSE LOWEST REQUEST
  assign masked_request = request & priority_mask;
  assign masked_grant = masked_request & (~masked_request + WIDTH'(1));
  assign plain_grant = request & (~request + WIDTH'(1));
  assign grant = (|masked_request) ? masked_grant : plain_grant;

  // POINTER
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      priority_mask <= '1;
    end else if (advance && (|request)) begin
      priority_mask <= ~(grant | (grant - WIDTH'(1)));
    end
  end

endmodule

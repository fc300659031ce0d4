// (72,64) SEC-DED decoder in two register stages: syndrome, then correction.
module dcc_secded_decode (
  input  logic        syndrome_clk,   // gated clock of the syndrome stage
  input  logic        correct_clk,    // gated clock of the correction stage
  input  logic [63:0] data_in,
  input  logic [7:0]  check_in,
  output logic [63:0] data_out,       // registered, corrected
  output logic        corrected,      // registered: one bit was in error
  output logic        uncorrectable   // registered: the lane is poisoned
);

  // CODE POSITION OF EACH DATA BIT
  function automatic logic [6:0] position(input int index);
    int count;
    position = '0;
    count = 0;
    for (int code = 3; code < 72; code++) begin
      if ((code & (code - 1)) != 0) begin
        if (count == index) begin
          position = 7'(code);
        end
        count++;
      end
    end
  endfunction

  // SYNDROME STAGE
  logic [7:0]  expected;
  logic [6:0]  syndrome;
  logic [63:0] syndrome_data_q;
  logic [6:0]  syndrome_q;
  logic        parity_q;

  dcc_secded_encode u_encode (
    .data   (data_in),
    .poison (1'b0),
    .check  (expected)
  );

  // The parity of all 72 received bits is the recomputed check bit 7, the received one and the syndrome.
  assign syndrome = expected[6:0] ^ check_in[6:0];

  always_ff @(posedge syndrome_clk) begin
    syndrome_data_q <= data_in;
    syndrome_q      <= syndrome;
    parity_q        <= expected[7] ^ check_in[7] ^ (^syndrome);
  end

  // CORRECTION STAGE
  // Odd parity means one bit in error at position syndrome_q. A position that names a check bit, or none at all,
  // leaves the data unchanged.
  logic [63:0] flip;

  for (genvar i = 0; i < 64; i++) begin : g_flip
    localparam logic [6:0] POSITION = position(i);

    assign flip[i] = parity_q && (syndrome_q == POSITION);
  end

  always_ff @(posedge correct_clk) begin
    data_out      <= syndrome_data_q ^ flip;
    corrected     <= parity_q;
    uncorrectable <= !parity_q && (syndrome_q != 7'd0);
  end

endmodule

// (72,64) SEC-DED check-bit generator, with the poison pattern on check bits 0 and 1.
module dcc_secded_encode (
  input  logic [63:0] data,
  input  logic        poison,
  output logic [7:0]  check
);

  // DATA BITS COVERED BY EACH CHECK BIT
  // Data bit i sits at the i-th code position from 3 to 71 that is not a power of two. Check bit j covers the
  // positions with bit j set. Check bit 7 covers everything, so its data mask is the positions of even weight.
  function automatic logic [63:0] cover_mask(input int check_bit);
    int count;
    cover_mask = '0;
    count = 0;
    for (int code = 3; code < 72; code++) begin
      if ((code & (code - 1)) != 0) begin
        if (check_bit < 7) begin
          cover_mask[count] = code[check_bit];
        end else begin
          cover_mask[count] = !(^code[6:0]);
        end
        count++;
      end
    end
  endfunction

  logic [7:0] parity;

  for (genvar j = 0; j < 8; j++) begin : g_check
    localparam logic [63:0] MASK = cover_mask(j);

    assign parity[j] = ^(data & MASK);
  end

  // A poisoned lane leaves with check bits 0 and 1 inverted: syndrome 3 with even parity, always uncorrectable.
  assign check = {parity[7:2], parity[1:0] ^ {2{poison}}};

endmodule

// SEC-DED check bits of one channel beat, extended Hamming (288,278)
module merc_secded_enc (
  input  logic [277:0] payload,
  output logic [9:0] check
);

  // Payload bit i sits at the i-th Hamming position that is not a power of two. Mask 9 takes the
  // payload bits of even weight, so that check[9] is the overall parity without a second XOR level.
  function automatic logic [277:0] check_mask(int check_index);
    logic [277:0] mask;
    int index;
    mask = '0;
    index = 0;
    for (int position = 1; position < 288; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (check_index == 9) begin
          mask[index] = ~^position[8:0];
        end else begin
          mask[index] = position[check_index];
        end
        index++;
      end
    end
    return mask;
  endfunction

  for (genvar j = 0; j < 10; j++) begin : g_check
    localparam logic [277:0] MASK = check_mask(j);
    assign check[j] = ^(payload & MASK);
  end

endmodule

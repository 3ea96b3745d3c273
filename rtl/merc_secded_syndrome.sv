// SEC-DED syndrome and overall parity of one received channel beat
module merc_secded_syndrome (
  input  logic [287:0] beat,
  output logic [8:0] syndrome,
  output logic parity
);

  // payload bit i sits at the i-th Hamming position that is not a power of two
  function automatic logic [277:0] check_mask(int check_index);
    logic [277:0] mask;
    int index;
    mask = '0;
    index = 0;
    for (int position = 1; position < 288; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[index] = position[check_index];
        index++;
      end
    end
    return mask;
  endfunction

  for (genvar j = 0; j < 9; j++) begin : g_syndrome
    localparam logic [277:0] MASK = check_mask(j);
    assign syndrome[j] = ^{beat[277:0] & MASK, beat[278 + j]};
  end

  assign parity = ^beat;

endmodule

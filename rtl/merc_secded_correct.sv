// SEC-DED correction of one channel beat from its syndrome and overall parity
module merc_secded_correct (
  input  logic [287:0] beat,
  input  logic [8:0] syndrome,
  input  logic parity,
  input  logic enable,
  output logic [277:0] payload,
  output logic ce,
  output logic ue
);

  // Hamming position of payload bit i: the i-th position that is not a power of two
  function automatic logic [8:0] payload_position(int payload_index);
    int index;
    logic [8:0] found;
    index = 0;
    found = '0;
    for (int position = 1; position < 288; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (index == payload_index) begin
          found = position[8:0];
        end
        index++;
      end
    end
    return found;
  endfunction

  logic single;
  logic [277:0] flip;

  assign single = enable & parity;

  for (genvar i = 0; i < 278; i++) begin : g_flip
    localparam logic [8:0] POSITION = payload_position(i);
    assign flip[i] = single & (syndrome == POSITION);
  end

  assign payload = beat[277:0] ^ flip;

  // a single error names position 0 (c9) up to 287; a syndrome beyond 287 can't be one
  assign ce = single & (syndrome <= 9'd287);
  assign ue = enable & ((parity & (syndrome > 9'd287)) | (~parity & (syndrome != 9'd0)));

endmodule

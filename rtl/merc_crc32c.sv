// CRC-32C of one 64-byte line, bytes in ascending order, each byte LSB first
module merc_crc32c (
  input  logic [511:0] data,
  output logic [31:0] crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F6_3B78;

  // reflected register, one step with a zero input bit
  function automatic logic [31:0] shift_zero(logic [31:0] state);
    return state[0] ? ((state >> 1) ^ POLYNOMIAL) : (state >> 1);
  endfunction

  // Data bit i enters at step i, so its effect on the result is the polynomial carried through
  // 511 - i further zero steps. The CRC is linear in the data apart from a constant.
  function automatic logic [511:0] data_mask(int crc_index);
    logic [31:0] column;
    logic [511:0] mask;
    column = POLYNOMIAL;
    for (int i = 511; i >= 0; i--) begin
      mask[i] = column[crc_index];
      column = shift_zero(column);
    end
    return mask;
  endfunction

  // initial value through 512 zero steps, then the final inversion
  function automatic logic [31:0] crc_constant();
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int i = 0; i < 512; i++) begin
      state = shift_zero(state);
    end
    return ~state;
  endfunction

  localparam logic [31:0] CONSTANT = crc_constant();

  for (genvar k = 0; k < 32; k++) begin : g_crc
    localparam logic [511:0] MASK = data_mask(k);
    assign crc[k] = ^(data & MASK) ^ CONSTANT[k];
  end

endmodule

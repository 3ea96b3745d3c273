// CRC-32C of a line against a bit-serial reference
module tb_crc32c;

  int errors = 0;
  int checks = 0;
  int break_group = 0;
  bit broken = 0;

  // +break=N spoils the first expected value of check group N once
  function automatic bit spoil(int group);
    if (group == break_group && !broken) begin
      broken = 1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic check(bit ok, string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 10) $display("FAIL %s", what);
    end
  endtask

  // software CRC-32C, one bit at a time, LSB first
  function automatic logic [31:0] reference_crc(logic [7:0] bytes [], int length);
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int n = 0; n < length; n++) begin
      for (int k = 0; k < 8; k++) begin
        if (state[0] ^ bytes[n][k]) state = (state >> 1) ^ 32'h82F6_3B78;
        else state = state >> 1;
      end
    end
    return ~state;
  endfunction

  function automatic logic [31:0] line_crc(logic [511:0] line);
    logic [7:0] bytes [];
    bytes = new[64];
    for (int n = 0; n < 64; n++) bytes[n] = line[8*n +: 8];
    return reference_crc(bytes, 64);
  endfunction

  logic [511:0] data;
  logic [31:0] crc;

  merc_crc32c u_crc (
    .data(data),
    .crc(crc)
  );

  initial begin
    logic [7:0] bytes [];
    logic [31:0] expected;
    string text;
    void'($value$plusargs("break=%d", break_group));

    // group 1: the reference against published check values
    text = "123456789";
    bytes = new[32];
    for (int n = 0; n < 9; n++) bytes[n] = text[n];
    expected = 32'hE306_9283 ^ {31'd0, spoil(1)};
    check(reference_crc(bytes, 9) === expected, "reference crc32c(\"123456789\")");
    for (int n = 0; n < 32; n++) bytes[n] = 8'h00;
    check(reference_crc(bytes, 32) === 32'h8A91_36AA, "reference, 32 bytes of 00");
    for (int n = 0; n < 32; n++) bytes[n] = 8'hFF;
    check(reference_crc(bytes, 32) === 32'h62A8_AB43, "reference, 32 bytes of FF");
    for (int n = 0; n < 32; n++) bytes[n] = n[7:0];
    check(reference_crc(bytes, 32) === 32'h46DD_794E, "reference, 32 bytes ascending");
    for (int n = 0; n < 32; n++) bytes[n] = 8'(31 - n);
    check(reference_crc(bytes, 32) === 32'h113F_DB5C, "reference, 32 bytes descending");

    // group 2: constant and random lines
    for (int n = 0; n < 66; n++) begin
      if (n == 0) data = '0;
      else if (n == 1) data = '1;
      else for (int w = 0; w < 16; w++) data[32*w +: 32] = $urandom;
      #1;
      expected = line_crc(data) ^ {31'd0, spoil(2)};
      check(crc === expected, $sformatf("line %0d: crc %h expected %h", n, crc, expected));
    end

    // group 3: every one-hot line
    for (int n = 0; n < 512; n++) begin
      data = 512'd1 << n;
      #1;
      expected = line_crc(data) ^ {31'd0, spoil(3)};
      check(crc === expected, $sformatf("data bit %0d: crc %h expected %h", n, crc, expected));
    end

    if (errors != 0) $fatal(1, "tb_crc32c: %0d of %0d checks failed", errors, checks);
    $display("PASS tb_crc32c: %0d checks", checks);
    $finish;
  end

endmodule

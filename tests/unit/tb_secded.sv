// SEC-DED encoder, syndrome and correction against a position-by-position reference
module tb_secded;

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

  // codeword by Hamming position: position 0 holds c9
  function automatic logic [9:0] reference_check(logic [277:0] payload);
    logic [287:0] by_position;
    logic [9:0] result;
    int next;
    by_position = '0;
    next = 0;
    for (int position = 1; position < 288; position++) begin
      if ((position & (position - 1)) != 0) begin
        by_position[position] = payload[next];
        next++;
      end
    end
    result = '0;
    for (int j = 0; j < 9; j++) begin
      for (int position = 1; position < 288; position++) begin
        if ((position >> j) & 1) result[j] ^= by_position[position];
      end
    end
    result[9] = ^payload ^ ^result[8:0];
    return result;
  endfunction

  // beat bit that holds Hamming position n (n = 0 is c9)
  function automatic int beat_bit(int position);
    int next;
    if (position == 0) return 287;
    if ((position & (position - 1)) == 0) return 278 + $clog2(position);
    next = 0;
    for (int p = 1; p < position; p++) begin
      if ((p & (p - 1)) != 0) next++;
    end
    return next;
  endfunction

  function automatic logic [277:0] random_payload();
    logic [287:0] wide;
    for (int w = 0; w < 9; w++) wide[32*w +: 32] = $urandom;
    return wide[277:0];
  endfunction

  logic [277:0] payload;
  logic [9:0] check_bits;
  logic [287:0] beat;
  logic [8:0] syndrome;
  logic parity;
  logic enable;
  logic [277:0] corrected;
  logic ce;
  logic ue;

  logic [287:0] forced_beat;
  logic [8:0] forced_syndrome;
  logic forced_parity;
  logic [277:0] forced_payload;
  logic forced_ce;
  logic forced_ue;

  merc_secded_enc u_enc (
    .payload(payload),
    .check(check_bits)
  );

  merc_secded_syndrome u_syndrome (
    .beat(beat),
    .syndrome(syndrome),
    .parity(parity)
  );

  merc_secded_correct u_correct (
    .beat(beat),
    .syndrome(syndrome),
    .parity(parity),
    .enable(enable),
    .payload(corrected),
    .ce(ce),
    .ue(ue)
  );

  merc_secded_correct u_correct_forced (
    .beat(forced_beat),
    .syndrome(forced_syndrome),
    .parity(forced_parity),
    .enable(1'b1),
    .payload(forced_payload),
    .ce(forced_ce),
    .ue(forced_ue)
  );

  task automatic encode(logic [277:0] value);
    payload = value;
    #1;
    beat = {check_bits, value};
    #1;
  endtask

  initial begin
    logic [277:0] value;
    logic [9:0] expected;
    logic [287:0] clean;
    int first;
    int second;
    void'($value$plusargs("break=%d", break_group));
    enable = 1'b1;
    forced_beat = '0;
    forced_syndrome = '0;
    forced_parity = 1'b0;

    // group 1: encoder against the reference, random and one-hot payloads
    for (int n = 0; n < 200 + 278; n++) begin
      value = (n < 200) ? random_payload() : (278'd1 << (n - 200));
      if (n == 0) value = '0;
      encode(value);
      expected = reference_check(value) ^ {9'd0, spoil(1)};
      check(check_bits === expected, $sformatf("encode payload %0d: check %h expected %h", n, check_bits, expected));
    end

    // group 2: clean words decode clean
    for (int n = 0; n < 100; n++) begin
      value = random_payload();
      encode(value);
      check(syndrome === 9'd0 && parity === (1'b0 ^ spoil(2)) && ce === 1'b0 && ue === 1'b0 && corrected === value,
            $sformatf("clean word %0d: syndrome %h parity %b ce %b ue %b", n, syndrome, parity, ce, ue));
    end

    // group 3: every single-bit error position, on several words
    for (int n = 0; n < 4; n++) begin
      value = (n == 0) ? '0 : (n == 1) ? '1 : random_payload();
      encode(value);
      clean = beat;
      for (int position = 0; position < 288; position++) begin
        beat = clean;
        beat[beat_bit(position)] ^= 1'b1;
        #1;
        check(parity === 1'b1 && syndrome === (position[8:0] ^ {8'd0, spoil(3)}) && ce === 1'b1 && ue === 1'b0
              && corrected === value,
              $sformatf("word %0d single error at position %0d: syndrome %0d ce %b ue %b", n, position, syndrome, ce, ue));
      end
    end

    // group 4: double errors, random pairs and neighbours
    for (int n = 0; n < 600; n++) begin
      value = random_payload();
      encode(value);
      first = (n < 287) ? n : $urandom_range(287, 0);
      second = (n < 287) ? n + 1 : $urandom_range(287, 0);
      if (second == first) second = (first + 1) % 288;
      beat[first] ^= 1'b1;
      beat[second] ^= 1'b1;
      #1;
      check(parity === 1'b0 && ue === (1'b1 ^ spoil(4)) && ce === 1'b0,
            $sformatf("double error at beat bits %0d, %0d: syndrome %0d ce %b ue %b", first, second, syndrome, ce, ue));
    end

    // group 5: checking off passes the beat through
    enable = 1'b0;
    for (int n = 0; n < 50; n++) begin
      value = random_payload();
      encode(value);
      first = $urandom_range(287, 0);
      beat[first] ^= 1'b1;
      if (n % 2 == 1) beat[(first + 7) % 288] ^= 1'b1;
      #1;
      check(corrected === (beat[277:0] ^ {277'd0, spoil(5)}) && ce === 1'b0 && ue === 1'b0,
            $sformatf("checking off, error at %0d: ce %b ue %b", first, ce, ue));
    end
    enable = 1'b1;

    // group 6: odd parity with a syndrome beyond position 287
    for (int s = 0; s < 512; s++) begin
      forced_syndrome = s[8:0];
      forced_parity = 1'b1;
      #1;
      expected = {8'd0, (s > 287), (s <= 287)};
      check(forced_ue === (expected[1] ^ spoil(6)) && forced_ce === expected[0],
            $sformatf("parity 1 syndrome %0d: ce %b ue %b", s, forced_ce, forced_ue));
      forced_parity = 1'b0;
      #1;
      check(forced_ue === (s != 0) && forced_ce === 1'b0 && forced_payload === forced_beat[277:0],
            $sformatf("parity 0 syndrome %0d: ce %b ue %b", s, forced_ce, forced_ue));
    end

    if (errors != 0) $fatal(1, "tb_secded: %0d of %0d checks failed", errors, checks);
    $display("PASS tb_secded: %0d checks", checks);
    $finish;
  end

endmodule

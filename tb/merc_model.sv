// Reference model of the engine as seen at its ports: line format, checksums and the ordering rules
package merc_model;

  localparam logic [63:0] ALL_BYTES = '1;
  localparam int RESET_LAG = 6;

  // bench-wide failure count and report
  int failures = 0;
  int checks = 0;

  int failures_of[string];

  // every failure counts; one kind of failure is printed three times at most
  function automatic void fail(string text, string kind = "");
    failures++;
    if (kind == "") begin
      kind = text;
    end
    if (!failures_of.exists(kind)) begin
      failures_of[kind] = 0;
    end
    failures_of[kind]++;
    if (failures_of[kind] <= 3 && failures <= 100) begin
      $display("BENCH FAIL %s", text);
    end
    if (failures >= 400) begin
      $display("BENCH FAIL: run stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE %s", text);
  endfunction

  // SEC-DED tables: Hamming position of each payload bit, and a mask of the payload bits under each check bit
  int payload_position[278];
  int position_payload[512];
  logic [277:0] check_mask[9];
  bit tables_ready = 0;

  function automatic void build_tables();
    int index;
    index = 0;
    for (int position = 0; position < 512; position++) begin
      position_payload[position] = -1;
    end
    for (int j = 0; j < 9; j++) begin
      check_mask[j] = '0;
    end
    for (int position = 1; position <= 287; position++) begin
      if ((position & (position - 1)) != 0) begin
        payload_position[index] = position;
        position_payload[position] = index;
        for (int j = 0; j < 9; j++) begin
          if (position[j]) begin
            check_mask[j][index] = 1'b1;
          end
        end
        index++;
      end
    end
    tables_ready = 1;
  endfunction

  function automatic logic [8:0] hamming_checks(logic [277:0] payload);
    logic [8:0] checks_out;
    if (!tables_ready) begin
      build_tables();
    end
    for (int j = 0; j < 9; j++) begin
      checks_out[j] = ^(payload & check_mask[j]);
    end
    return checks_out;
  endfunction

  function automatic logic [287:0] encode_beat(logic [255:0] data, logic [21:0] meta);
    logic [277:0] payload;
    logic [8:0] checks_out;
    payload = {meta, data};
    checks_out = hamming_checks(payload);
    return {^payload ^ ^checks_out, checks_out, payload};
  endfunction

  // decode of one beat: ce and ue as section 4; with ecc off the payload is taken as is
  function automatic void decode_beat(logic [287:0] beat, bit ecc_on, output logic [277:0] payload, output bit ce,
                                      output bit ue);
    logic [8:0] syndrome;
    bit parity;
    int index;
    payload = beat[277:0];
    ce = 0;
    ue = 0;
    if (!ecc_on) begin
      return;
    end
    syndrome = hamming_checks(beat[277:0]) ^ beat[286:278];
    parity = ^beat;
    if (parity) begin
      ce = 1;
      if (syndrome != 0) begin
        if (syndrome > 287) begin
          ce = 0;
          ue = 1;
        end else begin
          index = position_payload[syndrome];
          if (index >= 0) begin
            payload[index] = ~payload[index];
          end
        end
      end
    end else if (syndrome != 0) begin
      ue = 1;
    end
  endfunction

  // CRC-32C, reflected, over the 64 bytes of a line from byte 0
  bit [31:0] crc_table[256];
  bit crc_ready = 0;

  function automatic void build_crc_table();
    bit [31:0] value;
    for (int byte_value = 0; byte_value < 256; byte_value++) begin
      value = byte_value;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        value = value[0] ? ((value >> 1) ^ 32'h82F6_3B78) : (value >> 1);
      end
      crc_table[byte_value] = value;
    end
    crc_ready = 1;
  endfunction

  function automatic bit [31:0] crc32c_step(bit [31:0] crc, bit [7:0] data_byte);
    if (!crc_ready) begin
      build_crc_table();
    end
    return (crc >> 8) ^ crc_table[(crc[7:0] ^ data_byte)];
  endfunction

  function automatic bit [31:0] crc32c_string(string text);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++) begin
      crc = crc32c_step(crc, text[i]);
    end
    return ~crc;
  endfunction

  function automatic bit [31:0] crc32c_line(logic [511:0] data);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 64; i++) begin
      crc = crc32c_step(crc, data[8*i+:8]);
    end
    return ~crc;
  endfunction

  // a channel line is {beat 1, beat 0}
  function automatic logic [575:0] encode_line_crc(logic [511:0] data, logic poison, logic [31:0] crc);
    logic [43:0] meta;
    meta = {11'd0, poison, crc};
    return {encode_beat(data[511:256], meta[43:22]), encode_beat(data[255:0], meta[21:0])};
  endfunction

  function automatic logic [575:0] encode_line(logic [511:0] data, logic poison);
    return encode_line_crc(data, poison, crc32c_line(data));
  endfunction

  // never-written lines: data follows from the host line address
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [511:0] initial_data(logic [45:0] address);
    logic [511:0] data;
    for (int word = 0; word < 8; word++) begin
      data[64*word+:64] = mix64({15'd0, address, 3'(word)});
    end
    return data;
  endfunction

  // what the engine makes of a line from the channel
  typedef struct {
    logic [511:0] data;
    bit known;
    int ce;
    int ue;
    bit crc_bad;
    bit poison;
    bit bad;
  } line_view_t;

  function automatic line_view_t view_line(logic [575:0] line, bit ecc_on, bit crc_on);
    line_view_t view;
    logic [277:0] payload0;
    logic [277:0] payload1;
    bit ce0;
    bit ce1;
    bit ue0;
    bit ue1;
    logic [43:0] meta;
    decode_beat(line[287:0], ecc_on, payload0, ce0, ue0);
    decode_beat(line[575:288], ecc_on, payload1, ce1, ue1);
    view.data = {payload1[255:0], payload0[255:0]};
    meta = {payload1[277:256], payload0[277:256]};
    view.ce = int'(ce0) + int'(ce1);
    view.ue = int'(ue0) + int'(ue1);
    view.known = (view.ue == 0);
    view.crc_bad = crc_on && (crc32c_line(view.data) != meta[31:0]);
    view.poison = meta[32];
    view.bad = (view.ue != 0) || view.crc_bad || view.poison;
    return view;
  endfunction

  // bench pseudo-random source, the same in every simulator
  class random_source;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed;
    endfunction

    function logic [63:0] next();
      state = state + 64'h9E37_79B9_7F4A_7C15;
      return mix64(state);
    endfunction

    function int unsigned below(int unsigned limit);
      logic [63:0] value;
      value = next();
      return (limit == 0) ? 0 : int'(value[62:31] % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [511:0] line();
      logic [511:0] data;
      for (int word = 0; word < 8; word++) begin
        data[64*word+:64] = next();
      end
      return data;
    endfunction
  endclass

  // one channel's memory; lines never written read as encoded address patterns
  class channel_memory;
    int channel;
    logic [575:0] lines[logic [43:0]];
    int read_commands[logic [43:0]];
    int write_commands[logic [43:0]];
    int pending_commands = 0;
    int pending_beats = 0;
    int pending_reads = 0;

    function new(int index);
      channel = index;
    endfunction

    function logic [45:0] host_address(logic [43:0] address);
      return {address, 2'(channel)};
    endfunction

    function logic [575:0] fetch(logic [43:0] address);
      if (lines.exists(address)) begin
        return lines[address];
      end
      return encode_line(initial_data(host_address(address)), 1'b0);
    endfunction

    function void store(logic [43:0] address, logic [575:0] line);
      lines[address] = line;
    endfunction
  endclass

  // host request, pushed by the test and presented by the host driver
  class host_request;
    bit write;
    bit opcode;
    logic [45:0] address;
    logic [15:0] tag;
    logic [511:0] data;
    logic [63:0] enables;
    bit poison;
    longint not_before = 0;
    longint accepted = -1;
    longint ndr_cycle = -1;
    longint first_valid = -1;
    longint done_cycle = -1;
    bit overdue = 0;
    logic [511:0] seen_data;
    bit seen_poison;
  endclass

  class birsp_request;
    logic [3:0] id;
    logic [1:0] opcode;
    longint not_before = 0;
    host_request follows = null;
    longint accepted = -1;
  endclass

  class bisnp_event;
    logic [45:0] address;
    logic [3:0] id;
    bit opcode;
    longint cycle;
  endclass

  // a DRS taken while the checks are off (scan capture)
  class drs_record;
    logic [15:0] tag;
    logic [511:0] data;
    logic poison;
    longint cycle;
  endclass

  class channel_write;
    longint cycle;
    int k;
  endclass

  // history of one line: the writes in RwD order over the line as the channel held it
  class line_record;
    logic [45:0] address;
    logic [511:0] base_data;
    bit base_known;
    bit base_bad;
    host_request writes[$];
    channel_write written[$];

    function logic [511:0] data_after(int k);
      logic [511:0] data;
      data = base_data;
      for (int i = 0; i < k; i++) begin
        for (int b = 0; b < 64; b++) begin
          if (writes[i].enables[b]) begin
            data[8*b+:8] = writes[i].data[8*b+:8];
          end
        end
      end
      return data;
    endfunction

    function logic [63:0] written_after(int k);
      logic [63:0] mask;
      mask = '0;
      for (int i = 0; i < k; i++) begin
        mask |= writes[i].enables;
      end
      return mask;
    endfunction

    function logic [511:0] known_bits(int k);
      logic [63:0] mask;
      logic [511:0] bits;
      mask = base_known ? ALL_BYTES : written_after(k);
      for (int b = 0; b < 64; b++) begin
        bits[8*b+:8] = {8{mask[b]}};
      end
      return bits;
    endfunction

    // poison values possible after k writes, over every point at which the fill could have merged
    function bit [1:0] poison_after(int k);
      bit [1:0] allowed;
      bit poison;
      logic [63:0] mask;
      allowed = 2'b00;
      for (int fill_at = 0; fill_at <= k; fill_at++) begin
        poison = 0;
        mask = '0;
        for (int i = 0; i <= k; i++) begin
          if (i == fill_at && base_bad && mask != ALL_BYTES) begin
            poison = 1;
          end
          if (i < k) begin
            if (writes[i].enables == ALL_BYTES) begin
              poison = writes[i].poison;
            end else if (writes[i].enables != 0) begin
              poison |= writes[i].poison;
            end
            mask |= writes[i].enables;
          end
        end
        allowed[poison] = 1'b1;
      end
      return allowed;
    endfunction

    // lowest k allowed for a request accepted in cycle 'accepted': every write answered before it
    function int answered_before(longint accepted);
      int floor;
      floor = 0;
      for (int i = 0; i < writes.size(); i++) begin
        if (writes[i].ndr_cycle >= 0 && writes[i].ndr_cycle < accepted) begin
          floor = i + 1;
        end
      end
      return floor;
    endfunction

    function int accepted_before(longint cycle);
      int count;
      count = 0;
      for (int i = 0; i < writes.size(); i++) begin
        if (writes[i].accepted < cycle) begin
          count = i + 1;
        end
      end
      return count;
    endfunction

    // highest k in [low, high] whose data and poison match, or -1
    function int match(logic [511:0] data, logic poison, int low, int high);
      logic [511:0] known;
      bit [1:0] allowed;
      for (int k = high; k >= low; k--) begin
        known = known_bits(k);
        if (((data ^ data_after(k)) & known) == 0 && !$isunknown(data)) begin
          allowed = poison_after(k);
          if (poison === 1'b1 && allowed[1]) begin
            return k;
          end
          if (poison === 1'b0 && allowed[0]) begin
            return k;
          end
        end
      end
      return -1;
    endfunction

    function int written_by(longint cycle);
      int best;
      best = 0;
      foreach (written[i]) begin
        if (written[i].cycle < cycle && written[i].k > best) begin
          best = written[i].k;
        end
      end
      return best;
    endfunction
  endclass

  // the engine's observable state and the checks on everything it sends
  class engine_model;
    channel_memory memory[4];
    line_record lines[logic [45:0]];
    host_request req_queue[$];
    host_request rwd_queue[$];
    birsp_request birsp_queue[$];
    bisnp_event bisnp_seen[$];
    drs_record drs_captured[$];
    host_request reads[logic [15:0]];
    host_request updates[logic [15:0]];
    longint lost_reads[logic [15:0]];
    longint lost_updates[logic [15:0]];
    bit ecc_on = 1;
    bit crc_on = 1;
    int reads_done = 0;
    int writes_done = 0;
    int flushes_done = 0;
    int reads_accepted = 0;
    int writes_accepted = 0;
    int birsp_accepted = 0;
    longint last_progress = 0;
    int max_latency_seen = 0;
    int expected_ce[4];
    int expected_ue[4];
    int expected_crc_low[4];
    int expected_crc_high[4];
    int expected_poison_low[4];
    int expected_poison_high[4];

    function new();
      for (int n = 0; n < 4; n++) begin
        memory[n] = new(n);
        expected_ce[n] = 0;
        expected_ue[n] = 0;
        expected_crc_low[n] = 0;
        expected_crc_high[n] = 0;
        expected_poison_low[n] = 0;
        expected_poison_high[n] = 0;
      end
    endfunction

    function logic [575:0] channel_line(logic [45:0] address);
      return memory[address[1:0]].fetch(address[45:2]);
    endfunction

    // a line's history starts from the channel's content at its first request
    function line_record line(logic [45:0] address);
      line_view_t view;
      if (!lines.exists(address)) begin
        line_record record;
        record = new();
        record.address = address;
        view = view_line(channel_line(address), ecc_on, crc_on);
        record.base_data = view.data;
        record.base_known = view.known;
        record.base_bad = view.bad;
        lines[address] = record;
      end
      return lines[address];
    endfunction

    // error events that one fill of this line counts, from the channel's content now
    function void expect_fill_events(logic [45:0] address);
      line_view_t view;
      int slice;
      slice = address[1:0];
      view = view_line(channel_line(address), ecc_on, crc_on);
      expected_ce[slice] += view.ce;
      expected_ue[slice] += view.ue;
      if (view.ue != 0) begin
        expected_crc_high[slice] += 1;
        expected_poison_high[slice] += 1;
      end else begin
        expected_crc_low[slice] += int'(view.crc_bad);
        expected_crc_high[slice] += int'(view.crc_bad);
        expected_poison_low[slice] += int'(view.poison);
        expected_poison_high[slice] += int'(view.poison);
      end
    endfunction

    function void accept_request(host_request request, longint cycle);
      line_record record;
      request.accepted = cycle;
      record = line(request.address);
      last_progress = cycle;
      if (request.write) begin
        writes_accepted++;
        record.writes.push_back(request);
        if (updates.exists(request.tag)) begin
          fail($sformatf("bench: write tag %h reused while outstanding", request.tag));
        end
        updates[request.tag] = request;
        lost_updates.delete(request.tag);
      end else if (request.opcode == 1'b0) begin
        reads_accepted++;
        if (reads.exists(request.tag)) begin
          fail($sformatf("bench: read tag %h reused while outstanding", request.tag));
        end
        reads[request.tag] = request;
        lost_reads.delete(request.tag);
      end else begin
        if (updates.exists(request.tag)) begin
          fail($sformatf("bench: flush tag %h reused while outstanding", request.tag));
        end
        updates[request.tag] = request;
        lost_updates.delete(request.tag);
      end
    endfunction

    // DRS: the line after some k writes, k between the writes answered before the read and those accepted before now
    function void drs(logic [15:0] tag, logic [511:0] data, logic poison, longint cycle);
      host_request request;
      line_record record;
      int low;
      int high;
      int k;
      checks++;
      last_progress = cycle;
      if (!reads.exists(tag)) begin
        if (lost_reads.exists(tag) && cycle <= lost_reads[tag]) begin
          lost_reads.delete(tag);
          return;
        end
        fail($sformatf("cycle %0d host_drs: tag %h matches no outstanding MemRd (data %h poison %b)", cycle, tag,
                       data[63:0], poison));
        return;
      end
      request = reads[tag];
      reads.delete(tag);
      reads_done++;
      request.done_cycle = cycle;
      request.seen_data = data;
      request.seen_poison = poison;
      record = line(request.address);
      low = record.answered_before(request.accepted);
      high = record.accepted_before(cycle);
      k = record.match(data, poison, low, high);
      if (k < 0) begin
        int any;
        any = record.match(data, poison, 0, record.writes.size());
        fail($sformatf("cycle %0d host_drs tag %h line %h (read accepted %0d): data/poison match no allowed prefix k in [%0d,%0d] (matches k=%0d); seen data[63:0] %h poison %b, expected at k=%0d data[63:0] %h poison set %b", cycle, tag, request.address, request.accepted, low, high, any, data[63:0],
                       poison, high, record.data_after(high) & 64'hFFFF_FFFF_FFFF_FFFF, record.poison_after(high)));
      end
    endfunction

    function void ndr(logic [15:0] tag, logic opcode, longint cycle);
      host_request request;
      line_record record;
      int need;
      int have;
      checks++;
      last_progress = cycle;
      if (!updates.exists(tag)) begin
        if (lost_updates.exists(tag) && cycle <= lost_updates[tag]) begin
          lost_updates.delete(tag);
          return;
        end
        fail($sformatf("cycle %0d host_ndr: tag %h opcode %b matches no outstanding MemWr or MemFlush", cycle, tag,
                       opcode));
        return;
      end
      request = updates[tag];
      if (opcode !== (request.write ? 1'b0 : 1'b1)) begin
        fail($sformatf("cycle %0d host_ndr tag %h: opcode %b, expected %b", cycle, tag, opcode,
                       request.write ? 1'b0 : 1'b1));
      end
      updates.delete(tag);
      request.ndr_cycle = cycle;
      request.done_cycle = cycle;
      if (request.write) begin
        writes_done++;
      end else begin
        flushes_done++;
      end
    endfunction

    // first cycle of an NDR's valid: a flush may only complete behind a channel write holding the answered writes
    function void ndr_valid(logic [15:0] tag, logic opcode, longint cycle);
      host_request request;
      line_record record;
      int need;
      int have;
      if (!updates.exists(tag)) begin
        return;
      end
      request = updates[tag];
      if (request.write || opcode !== 1'b1) begin
        return;
      end
      record = line(request.address);
      need = record.answered_before(request.accepted);
      have = record.written_by(cycle);
      if (have < need) begin
        fail($sformatf("cycle %0d host_ndr flush tag %h line %h (accepted %0d): valid before the channel accepted a write holding %0d earlier answered writes (channel holds %0d)", cycle, tag, request.address,
                       request.accepted, need, have));
      end
    endfunction

    // a write-back: clean check bits and CRC, and the line after some accepted prefix of writes
    function void channel_write_done(int channel, logic [43:0] address44, logic [287:0] beat0, logic [287:0] beat1,
                                     longint cycle);
      logic [45:0] address;
      logic [575:0] line_bits;
      logic [277:0] payload;
      bit ce;
      bit ue;
      logic [43:0] meta;
      logic [511:0] data;
      line_record record;
      channel_write entry;
      int k;
      address = {address44, 2'(channel)};
      line_bits = {beat1, beat0};
      checks++;
      if ($isunknown(line_bits)) begin
        fail($sformatf("cycle %0d ch%0d write of line %h: unknown bits in the beats", cycle, channel, address));
        return;
      end
      if (encode_beat(beat0[255:0], beat0[277:256]) !== beat0 || encode_beat(beat1[255:0], beat1[277:256]) !== beat1)
      begin
        fail($sformatf("cycle %0d ch%0d write of line %h: check bits wrong (beat0 c %h, beat1 c %h)", cycle, channel,
                       address, beat0[287:278], beat1[287:278]));
      end
      meta = {beat1[277:256], beat0[277:256]};
      data = {beat1[255:0], beat0[255:0]};
      if (meta[43:33] != 0) begin
        fail($sformatf("cycle %0d ch%0d write of line %h: reserved metadata %h not zero", cycle, channel, address,
                       meta[43:33]));
      end
      if (meta[31:0] != crc32c_line(data)) begin
        fail($sformatf("cycle %0d ch%0d write of line %h: CRC %h, expected %h", cycle, channel, address, meta[31:0],
                       crc32c_line(data)));
      end
      if (!lines.exists(address)) begin
        fail($sformatf("cycle %0d ch%0d write of line %h that no host request touched", cycle, channel, address));
        return;
      end
      record = lines[address];
      k = record.match(data, meta[32], 0, record.accepted_before(cycle + 1));
      if (k < 0) begin
        fail($sformatf("cycle %0d ch%0d write of line %h: data/poison match no prefix of its %0d accepted writes; data[63:0] %h poison %b", cycle, channel, address, record.accepted_before(cycle + 1),
                       data[63:0], meta[32]));
        return;
      end
      entry = new();
      entry.cycle = cycle;
      entry.k = k;
      record.written.push_back(entry);
    endfunction

    // core reset: answers may still come until 'deadline', then every request in flight is lost
    function void core_reset(longint deadline);
      foreach (reads[tag]) begin
        lost_reads[tag] = deadline;
      end
      foreach (updates[tag]) begin
        lost_updates[tag] = deadline;
      end
      reads.delete();
      updates.delete();
      lines.delete();
    endfunction

    function int outstanding();
      return reads.size() + updates.size();
    endfunction
  endclass

  engine_model model;

endpackage

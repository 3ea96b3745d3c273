// Slice bring-up testbench: a small channel model and directed cases
`timescale 1ns/1ps
module merc_slice_tb;
  import merc_pkg::*;

  localparam int LATENCY = 24;
  localparam int HOLD_ABOVE = BUFFER_LINES - ENTRIES - 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = ~clk;

  // slice ports
  logic req_valid = 0;
  logic [1:0] req_opcode = 0;
  logic [LINE_ADDR_W-1:0] req_addr = 0;
  logic [TAG_W-1:0] req_tag = 0;
  logic [RRB_INDEX_W-1:0] req_index = 0;
  logic wrq_valid = 0;
  logic [LINE_ADDR_W-1:0] wrq_addr = 0;
  logic [TAG_W-1:0] wrq_tag = 0;
  logic [LINE_W-1:0] wrq_data = 0;
  logic [BE_W-1:0] wrq_be = 0;
  logic wrq_poison = 0;
  logic crd_rd;
  logic crd_wr;
  logic rsp_valid;
  logic rsp_ready = 1;
  logic rsp_last;
  logic [HALF_W-1:0] rsp_data;
  logic [RRB_INDEX_W-1:0] rsp_index;
  logic [TAG_W-1:0] rsp_tag;
  logic rsp_poison;
  logic cpl_valid;
  logic cpl_ready = 1;
  logic [TAG_W-1:0] cpl_tag;
  logic cpl_opcode;
  logic snp_birsp_valid = 0;
  logic [SNOOP_ID_W-1:0] snp_birsp_id = 0;
  logic snp_done_valid;
  logic [SNOOP_ID_W-1:0] snp_done_id;
  logic [1:0] csr_evt_ce;
  logic [1:0] csr_evt_ue;
  logic csr_evt_crc;
  logic csr_evt_poison;
  logic idle;
  logic flushed;
  logic ch_cmd_valid;
  logic ch_cmd_ready = 1;
  logic ch_cmd_write;
  logic [LINE_ADDR_W-1:0] ch_cmd_addr;
  logic ch_wr_valid;
  logic ch_wr_ready = 1;
  logic [BEAT_W-1:0] ch_wr_data;
  logic ch_rd_valid = 0;
  logic [BEAT_W-1:0] ch_rd_data = 0;
  logic ch_flush_req;
  logic ch_flush_ack = 0;
  logic [SLICE_CHAINS-1:0] scan_out;
  logic bist_mode = 0;
  logic bist_start = 0;
  bit stall = 0;
  logic bist_done;
  logic bist_fail;
  logic [SLICE_MACROS-1:0] bist_macro_fail;

  merc_slice dut (
    .clk(clk), .rst_n(rst_n),
    .req_valid(req_valid), .req_opcode(req_opcode), .req_addr(req_addr), .req_tag(req_tag), .req_index(req_index),
    .wrq_valid(wrq_valid), .wrq_addr(wrq_addr), .wrq_tag(wrq_tag), .wrq_data(wrq_data), .wrq_be(wrq_be),
    .wrq_poison(wrq_poison),
    .crd_rd(crd_rd), .crd_wr(crd_wr),
    .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_last(rsp_last), .rsp_data(rsp_data), .rsp_index(rsp_index),
    .rsp_tag(rsp_tag), .rsp_poison(rsp_poison),
    .cpl_valid(cpl_valid), .cpl_ready(cpl_ready), .cpl_tag(cpl_tag), .cpl_opcode(cpl_opcode),
    .snp_birsp_valid(snp_birsp_valid), .snp_birsp_id(snp_birsp_id), .snp_done_valid(snp_done_valid),
    .snp_done_id(snp_done_id),
    .csr_ecc_check(1'b1), .csr_crc_check(1'b1), .csr_evt_ce(csr_evt_ce), .csr_evt_ue(csr_evt_ue),
    .csr_evt_crc(csr_evt_crc), .csr_evt_poison(csr_evt_poison), .idle(idle), .flushed(flushed),
    .ch_cmd_valid(ch_cmd_valid), .ch_cmd_ready(ch_cmd_ready), .ch_cmd_write(ch_cmd_write), .ch_cmd_addr(ch_cmd_addr),
    .ch_wr_valid(ch_wr_valid), .ch_wr_ready(ch_wr_ready), .ch_wr_data(ch_wr_data),
    .ch_rd_valid(ch_rd_valid), .ch_rd_data(ch_rd_data), .ch_flush_req(ch_flush_req), .ch_flush_ack(ch_flush_ack),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out),
    .bist_mode(bist_mode), .bist_start(bist_start), .bist_done(bist_done), .bist_fail(bist_fail),
    .bist_macro_fail(bist_macro_fail)
  );

  // bookkeeping
  int cycle = 0;
  int errors = 0;
  int checks = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(bit ok, string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL [%0d] %s", cycle, what);
    end
  endtask

  // CRC-32C, reflected, bytes in order, each LSB first
  function automatic logic [31:0] crc32c(logic [511:0] data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 512; i++) begin
      crc = ((crc[0] ^ data[i]) != 1'b0) ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
    end
    return ~crc;
  endfunction

  // extended Hamming (288,278): payload bits at the non-power-of-two positions in order
  function automatic logic [287:0] encode(logic [277:0] payload);
    logic [8:0] c;
    logic c9;
    int index;
    c = '0;
    index = 0;
    for (int position = 1; position < 288; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (payload[index]) c = c ^ position[8:0];
        index++;
      end
    end
    c9 = ^{payload, c};
    return {c9, c, payload};
  endfunction

  function automatic logic [575:0] line_beats(logic [511:0] data, logic poison);
    logic [43:0] meta;
    meta = {11'd0, poison, crc32c(data)};
    return {encode({meta[43:22], data[511:256]}), encode({meta[21:0], data[255:0]})};
  endfunction

  function automatic logic [511:0] initial_line(logic [43:0] addr);
    logic [511:0] data;
    for (int w = 0; w < 16; w++) data[32*w +: 32] = addr[31:0] * 32'h9E37_79B9 + 32'(w) * 32'h0101_0101;
    return data;
  endfunction

  // channel model: memory, in-order reads after LATENCY cycles, writes stored when command and beats are in
  logic [511:0] memory [logic [43:0]];
  logic memory_poison [logic [43:0]];
  int writes_done [logic [43:0]];
  int last_write_cycle [logic [43:0]];
  int channel_reads [logic [43:0]];
  logic [43:0] read_queue [$];
  int read_due [$];
  logic [43:0] write_queue [$];
  logic [287:0] beat_queue [$];
  logic [287:0] flip0 [logic [43:0]];
  event second_beat;
  logic [43:0] second_beat_addr;
  bit hold_reads = 0;

  function automatic logic [511:0] line_of(logic [43:0] addr);
    return memory.exists(addr) ? memory[addr] : initial_line(addr);
  endfunction

  initial begin
    wait (ch_flush_req);
    forever begin
      @(posedge clk);
      ch_flush_ack = ch_flush_req;
    end
  end

  always @(posedge clk) begin
    if (ch_cmd_valid && ch_cmd_ready) begin
      check(!ch_flush_req, "no command during the flush handshake");
      if (ch_cmd_write) begin
        write_queue.push_back(ch_cmd_addr);
      end else begin
        read_queue.push_back(ch_cmd_addr);
        read_due.push_back(cycle + LATENCY);
        channel_reads[ch_cmd_addr] = channel_reads.exists(ch_cmd_addr) ? channel_reads[ch_cmd_addr] + 1 : 1;
      end
    end
    if (ch_wr_valid && ch_wr_ready) begin
      beat_queue.push_back(ch_wr_data);
    end
    if (write_queue.size() > 0 && beat_queue.size() >= 2) begin
      logic [43:0] addr;
      logic [287:0] b0;
      logic [287:0] b1;
      logic [43:0] meta;
      addr = write_queue.pop_front();
      b0 = beat_queue.pop_front();
      b1 = beat_queue.pop_front();
      check(encode(b0[277:0]) == b0, "write-back beat 0 check bits");
      check(encode(b1[277:0]) == b1, "write-back beat 1 check bits");
      meta = {b1[277:256], b0[277:256]};
      check(meta[31:0] == crc32c({b1[255:0], b0[255:0]}), "write-back CRC");
      check(meta[43:33] == 0, "write-back reserved meta bits");
      memory[addr] = {b1[255:0], b0[255:0]};
      memory_poison[addr] = meta[32];
      writes_done[addr] = writes_done.exists(addr) ? writes_done[addr] + 1 : 1;
      last_write_cycle[addr] = cycle;
    end
  end

  // read beats: beat 0 when due, beat 1 in the next cycle
  initial begin
    forever begin
      @(negedge clk);
      ch_rd_valid = 0;
      if (read_queue.size() > 0 && read_due[0] <= cycle && !hold_reads) begin
        logic [43:0] addr;
        logic [575:0] beats;
        addr = read_queue.pop_front();
        void'(read_due.pop_front());
        beats = line_beats(line_of(addr), memory_poison.exists(addr) ? memory_poison[addr] : 1'b0);
        if (flip0.exists(addr)) beats[287:0] = beats[287:0] ^ flip0[addr];
        ch_rd_valid = 1;
        ch_rd_data = beats[287:0];
        @(negedge clk);
        ch_rd_data = beats[575:288];
        second_beat_addr = addr;
        -> second_beat;
      end
    end
  end

  // host-side monitors
  logic [511:0] read_data [int];
  logic read_poison [int];
  int read_first [int];
  int read_second [int];
  int cpl_cycle [int];
  int cpl_kind [int];
  int snoop_done [int];
  logic [255:0] low_half;
  int rd_credits = RD_ENTRIES;
  int wr_credits = WR_ENTRIES;
  int ce_events = 0;
  int ue_events = 0;

  always @(posedge clk) begin
    if (rsp_valid && rsp_ready) begin
      if (!rsp_last) begin
        low_half = rsp_data;
        read_first[int'(rsp_tag)] = cycle;
      end else begin
        read_data[int'(rsp_tag)] = {rsp_data, low_half};
        read_poison[int'(rsp_tag)] = rsp_poison;
        read_second[int'(rsp_tag)] = cycle;
      end
    end
    if (cpl_valid && cpl_ready) begin
      cpl_cycle[int'(cpl_tag)] = cycle;
      cpl_kind[int'(cpl_tag)] = int'(cpl_opcode);
    end
    if (snp_done_valid) snoop_done[int'(snp_done_id)] = cycle;
    if (crd_rd) rd_credits++;
    if (crd_wr) wr_credits++;
    ce_events += int'(csr_evt_ce);
    ue_events += int'(csr_evt_ue);
  end

  // trace
  always @(posedge clk) begin
    if ($test$plusargs("trace")) begin
      if (req_valid) $display("[%0d] req op %0d addr %h tag %0d", cycle, req_opcode, req_addr, req_tag);
      if (wrq_valid) $display("[%0d] wrq addr %h tag %0d be %h", cycle, wrq_addr, wrq_tag, wrq_be);
      if (rsp_valid && rsp_ready) $display("[%0d] rsp tag %0d last %0b", cycle, rsp_tag, rsp_last);
      if (cpl_valid && cpl_ready) $display("[%0d] cpl tag %0d op %0d", cycle, cpl_tag, cpl_opcode);
      if (ch_cmd_valid && ch_cmd_ready) $display("[%0d] cmd write %0b addr %h", cycle, ch_cmd_write, ch_cmd_addr);
      if (ch_wr_valid && ch_wr_ready) $display("[%0d] wr beat", cycle);
      if (ch_rd_valid) $display("[%0d] rd beat", cycle);
      if (snp_done_valid) $display("[%0d] snoop done %0d", cycle, snp_done_id);
      if (crd_rd || crd_wr) $display("[%0d] credit rd %0b wr %0b", cycle, crd_rd, crd_wr);
    end
  end

  // back-pressure on every output while stall is set
  always @(negedge clk) begin
    if (stall) begin
      rsp_ready = 1'($urandom_range(0, 2) != 0);
      cpl_ready = 1'($urandom_range(0, 2) != 0);
      ch_cmd_ready = 1'($urandom_range(0, 2) != 0);
      ch_wr_ready = 1'($urandom_range(0, 2) != 0);
    end
  end

  // drivers: inputs change at the falling edge; a request is taken at the next rising edge
  int req_cycle [int];

  task automatic read_lane(logic [1:0] opcode, logic [43:0] addr, int tag);
    while (rd_credits == 0) @(negedge clk);
    rd_credits--;
    req_valid = 1;
    req_opcode = opcode;
    req_addr = addr;
    req_tag = 16'(tag);
    req_index = 7'(tag);
    req_cycle[tag] = cycle;
    @(negedge clk);
    req_valid = 0;
  endtask

  task automatic write_lane(logic [43:0] addr, int tag, logic [511:0] data, logic [63:0] be, logic poison);
    while (wr_credits == 0) @(negedge clk);
    wr_credits--;
    wrq_valid = 1;
    wrq_addr = addr;
    wrq_tag = 16'(tag);
    wrq_data = data;
    wrq_be = be;
    wrq_poison = poison;
    @(negedge clk);
    wrq_valid = 0;
  endtask

  task automatic birsp(int id);
    snp_birsp_valid = 1;
    snp_birsp_id = 4'(id);
    @(negedge clk);
    snp_birsp_valid = 0;
  endtask

  task automatic idle_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_read(int tag, int limit);
    int start;
    start = cycle;
    while (!read_second.exists(tag) && cycle - start < limit) @(negedge clk);
    check(read_second.exists(tag), $sformatf("read tag %0d returned", tag));
  endtask

  task automatic wait_cpl(int tag, int limit);
    int start;
    start = cycle;
    while (!cpl_cycle.exists(tag) && cycle - start < limit) @(negedge clk);
    check(cpl_cycle.exists(tag), $sformatf("completion tag %0d", tag));
  endtask

  task automatic wait_quiet(int limit);
    int start;
    start = cycle;
    while (!idle && cycle - start < limit) @(negedge clk);
    check(idle, "slice idle");
  endtask

  function automatic logic [511:0] merge(logic [511:0] old, logic [511:0] data, logic [63:0] be);
    logic [511:0] result;
    for (int b = 0; b < 64; b++) result[8*b +: 8] = be[b] ? data[8*b +: 8] : old[8*b +: 8];
    return result;
  endfunction

  function automatic logic [511:0] pattern(int seed);
    logic [511:0] data;
    for (int w = 0; w < 16; w++) data[32*w +: 32] = 32'(seed) * 32'h0100_0193 + 32'(w) * 32'h1234_5678;
    return data;
  endfunction

  // round-robin pick: the lowest member above the last pick, else the lowest member
  function automatic int round_robin(logic [WR_ENTRIES-1:0] members, int last);
    for (int j = last + 1; j < WR_ENTRIES; j++) begin
      if (members[j]) return j;
    end
    for (int j = 0; j < WR_ENTRIES; j++) begin
      if (members[j]) return j;
    end
    return -1;
  endfunction

  function automatic int lines_written();
    int total;
    total = 0;
    foreach (writes_done[address]) total += writes_done[address];
    return total;
  endfunction

  // expected host view of a line
  logic [511:0] expect_line [logic [43:0]];

  function automatic logic [511:0] expected(logic [43:0] addr);
    return expect_line.exists(addr) ? expect_line[addr] : initial_line(addr);
  endfunction

  task automatic host_write(logic [43:0] addr, int tag, logic [511:0] data, logic [63:0] be);
    expect_line[addr] = merge(expected(addr), data, be);
    write_lane(addr, tag, data, be, 1'b0);
  endtask

  // A host write and a read-lane request in the same cycle, once both lanes have a credit. It drives both
  // lanes itself rather than forking the two drivers, since the sign-off command's coverage build did not
  // compile forks in the bench's main initial block.
  task automatic write_and_request(logic [43:0] write_addr, int write_tag, logic [63:0] be, logic [1:0] opcode,
                                   logic [43:0] read_addr, int read_tag);
    while (rd_credits == 0 || wr_credits == 0) @(negedge clk);
    expect_line[write_addr] = merge(expected(write_addr), pattern(write_tag), be);
    rd_credits--;
    wr_credits--;
    wrq_valid = 1;
    wrq_addr = write_addr;
    wrq_tag = 16'(write_tag);
    wrq_data = pattern(write_tag);
    wrq_be = be;
    wrq_poison = 0;
    req_valid = 1;
    req_opcode = opcode;
    req_addr = read_addr;
    req_tag = 16'(read_tag);
    req_index = 7'(read_tag);
    req_cycle[read_tag] = cycle;
    @(negedge clk);
    wrq_valid = 0;
    req_valid = 0;
  endtask

  initial begin
    int tag;
    int refetched;
    logic [43:0] a;
    logic [511:0] low_bytes;

    // reset, then the flush handshake
    repeat (16) @(negedge clk);
    check(!flushed, "flushed low in reset");
    rst_n = 1;
    wait (!ch_flush_req);
    check(!flushed, "flushed low until the acknowledge drops");
    idle_cycles(4);
    check(flushed, "flushed once request and acknowledge are low");

    // case 1: full write then read, read after the write's completion hits with latency 4 and 5
    a = 44'h100;
    host_write(a, 1, pattern(1), '1);
    wait_cpl(1, 50);
    idle_cycles(2);
    read_lane(LANE_READ, a, 2);
    wait_read(2, 50);
    check(read_data[2] == expected(a), "case 1 read data");
    check(read_first[2] - req_cycle[2] == 4, $sformatf("case 1 beat 0 latency %0d", read_first[2] - req_cycle[2]));
    check(read_second[2] - req_cycle[2] == 5, "case 1 beat 1 latency");
    check(!channel_reads.exists(a), "case 1 no channel read for a whole line");

    // case 2: partial write gets one fill, the read sees merged bytes, the line is written back
    a = 44'h204;
    host_write(a, 3, pattern(3), 64'h0000_0000_0000_00FF);
    read_lane(LANE_READ, a, 4);
    wait_read(4, 200);
    check(read_data[4] == expected(a), "case 2 read data");
    check(read_poison[4] == 1'b0, "case 2 read poison");
    wait_quiet(300);
    check(channel_reads.exists(a) && channel_reads[a] == 1, "case 2 exactly one fill");
    check(writes_done.exists(a) && writes_done[a] == 1, "case 2 one write-back");
    check(line_of(a) == expected(a), "case 2 channel holds the merged line");

    // case 3: two half-line writes in consecutive cycles, then a read in the next cycle: latency 4
    a = 44'h308;
    host_write(a, 5, pattern(5), 64'h0000_0000_FFFF_FFFF);
    host_write(a, 6, pattern(6), 64'hFFFF_FFFF_0000_0000);
    read_lane(LANE_READ, a, 7);
    wait_read(7, 50);
    check(read_data[7] == expected(a), "case 3 read data");
    check(read_first[7] - req_cycle[7] == 4, $sformatf("case 3 beat 0 latency %0d", read_first[7] - req_cycle[7]));
    check(read_second[7] - req_cycle[7] == 5, "case 3 beat 1 latency");
    check(!channel_reads.exists(a) || channel_reads[a] == 1, "case 3 at most one fill");
    wait_quiet(300);
    check(line_of(a) == expected(a), "case 3 written back");

    // case 3b: a full write one cycle before the read
    a = 44'h30C;
    host_write(a, 8, pattern(8), '1);
    read_lane(LANE_READ, a, 9);
    wait_read(9, 50);
    check(read_data[9] == expected(a), "case 3b read data");
    check(read_first[9] - req_cycle[9] == 4, $sformatf("case 3b beat 0 latency %0d", read_first[9] - req_cycle[9]));
    wait_quiet(300);

    // case 4: flush completes only after the write-back of the line is on the channel
    a = 44'h410;
    host_write(a, 10, pattern(10), 64'h00FF_0000_0000_FF00);
    read_lane(LANE_FLUSH, a, 11);
    wait_cpl(11, 300);
    check(cpl_kind.exists(11) && cpl_kind[11] == 1, "case 4 flush completion opcode");
    check(last_write_cycle.exists(a) && last_write_cycle[a] <= cpl_cycle[11], "case 4 write-back before the flush completion");
    check(line_of(a) == expected(a), "case 4 channel holds the write");
    wait_quiet(300);

    // case 4b: flush of a line not in the buffer completes at once
    read_lane(LANE_FLUSH, 44'h7777, 12);
    wait_cpl(12, 20);
    check(cpl_cycle[12] - req_cycle[12] <= 6, "case 4b flush of an absent line");

    // case 5: snoop with flush, host write-back before BIRsp
    a = 44'h514;
    host_write(a, 13, pattern(13), 64'h0000_0000_0000_0F0F);
    read_lane(LANE_SNOOP_FLUSH, a, 5);
    idle_cycles(3);
    host_write(a, 14, pattern(14), 64'hF000_0000_0000_0000);
    idle_cycles(2);
    birsp(5);
    begin
      int start;
      start = cycle;
      while (!snoop_done.exists(5) && cycle - start < 400) @(negedge clk);
    end
    check(snoop_done.exists(5), "case 5 snoop done");
    check(line_of(a) == expected(a), "case 5 channel holds both writes at snoop done");
    wait_quiet(300);

    // case 5b: plain snoop, BIRsp held back; done only after the BIRsp
    a = 44'h518;
    read_lane(LANE_SNOOP, a, 6);
    idle_cycles(20);
    check(!snoop_done.exists(6), "case 5b no done before BIRsp");
    birsp(6);
    idle_cycles(6);
    check(snoop_done.exists(6), "case 5b done after BIRsp");
    wait_quiet(300);

    // case 6: a new write to the line in each cycle around the retirement of an earlier one
    for (int offset = 0; offset < 6; offset++) begin
      a = 44'h620 + 44'(offset);
      tag = 40 + 2 * offset;
      cpl_ready = 0;
      host_write(a, tag, pattern(tag), '1);
      idle_cycles(6);
      cpl_ready = 1;
      idle_cycles(offset);
      host_write(a, tag + 1, pattern(tag + 1), 64'h0000_FFFF_0000_0000);
      wait_cpl(tag + 1, 50);
      read_lane(LANE_READ, a, tag);
      wait_read(tag, 50);
      check(read_data[tag] == expected(a), $sformatf("case 6 offset %0d read data", offset));
    end
    wait_quiet(300);

    // case 7: same-cycle read and write to one line, the write is ordered first
    a = 44'h730;
    write_and_request(a, 70, '1, LANE_READ, a, 70);
    wait_read(70, 100);
    check(read_data[70] == expected(a), "case 7 read sees the same-cycle write");
    wait_quiet(300);

    // case 7b: the same-cycle write has to wait, because a fill lands when an earlier write is compared
    a = 44'h734;
    host_write(a, 71, pattern(71), '1);
    wait_quiet(300);
    host_write(44'h738, 72, pattern(72), 64'h0F);
    @(second_beat);
    while (second_beat_addr != 44'h738) @(second_beat);
    @(negedge clk);
    host_write(44'h73C, 73, pattern(73), 64'hFF);
    write_and_request(a, 74, 64'hFF00, LANE_READ, a, 74);
    wait_read(74, 100);
    check(read_data[74] == expected(a), "case 7b read sees the same-cycle write");
    wait_quiet(300);

    // case 8: a corrected single error and an uncorrectable error on fills
    a = 44'h840;
    flip0[a] = 288'd1 << 17;
    read_lane(LANE_READ, a, 80);
    wait_read(80, 200);
    check(read_data[80] == expected(a), "case 8 corrected read data");
    check(read_poison[80] == 1'b0, "case 8 corrected read not poisoned");
    check(ce_events == 1, $sformatf("case 8 one corrected beat (%0d)", ce_events));
    a = 44'h844;
    flip0[a] = (288'd1 << 17) | (288'd1 << 100);
    read_lane(LANE_READ, a, 81);
    wait_read(81, 200);
    check(read_poison[81] == 1'b1, "case 8 uncorrectable read poisoned");
    check(ue_events == 1, "case 8 one uncorrectable beat");
    wait_quiet(300);

    // case 9: traffic on a few lines under back-pressure, then every line read back
    stall = 1;
    for (int i = 0; i < 40; i++) begin
      a = 44'h900 + 44'(i % 5);
      write_and_request(a, 100 + i, {$urandom(), $urandom()}, LANE_READ, 44'h900 + 44'((i * 3) % 5), 100 + i);
    end
    stall = 0;
    rsp_ready = 1;
    cpl_ready = 1;
    ch_cmd_ready = 1;
    ch_wr_ready = 1;
    wait_quiet(2000);
    for (int i = 0; i < 5; i++) begin
      a = 44'h900 + 44'(i);
      read_lane(LANE_READ, a, 200 + i);
      wait_read(200 + i, 200);
      check(read_data[200 + i] == expected(a), $sformatf("case 9 line %0d final data", i));
      read_lane(LANE_FLUSH, a, 210 + i);
      wait_cpl(210 + i, 300);
    end
    wait_quiet(500);
    for (int i = 0; i < 5; i++) begin
      check(line_of(44'h900 + 44'(i)) == expected(44'h900 + 44'(i)), $sformatf("case 9 line %0d on the channel", i));
    end

    // case 10: more lines than the buffer holds, clean lines are evicted and read again from the channel
    refetched = 0;
    for (int i = 0; i < 80; i++) begin
      a = 44'hA000 + 44'(4 * i);
      if (i % 4 == 0) begin
        host_write(a, 300 + i, pattern(300 + i), 64'h00F0_0000_0000_0F00);
      end
      read_lane(LANE_READ, a, 300 + i);
    end
    for (int i = 0; i < 80; i++) begin
      wait_read(300 + i, 2000);
      check(read_data[300 + i] == expected(44'hA000 + 44'(4 * i)), $sformatf("case 10 line %0d data", i));
    end
    wait_quiet(2000);
    for (int i = 0; i < 8; i++) begin
      a = 44'hA000 + 44'(4 * i);
      read_lane(LANE_READ, a, 400 + i);
      wait_read(400 + i, 200);
      check(read_data[400 + i] == expected(a), $sformatf("case 10 line %0d again", i));
      refetched += int'(channel_reads[a] == 2);
    end
    check(refetched > 0, "case 10 evicted lines are read again from the channel");
    wait_quiet(500);
    check(rd_credits == RD_ENTRIES && wr_credits == WR_ENTRIES, "all credits home");

    // case 12: host writes make a line whole while its fill is held in the channel; the line is written
    // back and flushed without waiting for the fill, stays in the buffer, and the late uncorrectable fill
    // is counted but neither changes nor poisons it
    a = 44'hC04;
    flip0[a] = (288'd1 << 17) | (288'd1 << 100);
    hold_reads = 1;
    begin
      int start;
      int ue_before;
      int writes_before;
      ue_before = ue_events;
      host_write(a, 500, pattern(500), 64'h0000_0000_0000_00FF);
      start = cycle;
      while (!channel_reads.exists(a) && cycle - start < 50) @(negedge clk);
      check(channel_reads.exists(a), "case 12 fill issued");
      host_write(a, 501, pattern(501), 64'hFFFF_FFFF_FFFF_FF00);
      wait_cpl(501, 50);
      start = cycle;
      while (!writes_done.exists(a) && cycle - start < 40) @(negedge clk);
      check(writes_done.exists(a), "case 12 write-back while the fill is held");
      check(line_of(a) == expected(a) && memory_poison[a] == 1'b0, "case 12 written-back line");
      read_lane(LANE_FLUSH, a, 502);
      wait_cpl(502, 40);
      host_write(a, 503, pattern(503), 64'h0000_0F00_0000_0000);
      wait_cpl(503, 50);
      start = cycle;
      while (writes_done[a] < 2 && cycle - start < 40) @(negedge clk);
      check(writes_done[a] == 2, "case 12 a later write is written back while the fill is held");
      check(line_of(a) == expected(a), "case 12 second write-back");
      for (int i = 0; i < 70; i++) begin
        host_write(44'hD000 + 44'(4 * i), 600 + i, pattern(600 + i), '1);
      end
      writes_before = writes_done[a];
      read_lane(LANE_READ, a, 504);
      wait_read(504, 50);
      check(read_first[504] - req_cycle[504] < 10, "case 12 the line is still in the buffer");
      check(read_data[504] == expected(a) && read_poison[504] == 1'b0, "case 12 read before the fill lands");
      check(channel_reads[a] == 1 && ue_events == ue_before, "case 12 fill still held");
      hold_reads = 0;
      wait_quiet(2000);
      check(ue_events == ue_before + 1, "case 12 the late fill's error is counted");
      check(writes_done[a] == writes_before, "case 12 no write-back from the late fill");
      read_lane(LANE_READ, a, 505);
      wait_read(505, 50);
      check(read_data[505] == expected(a) && read_poison[505] == 1'b0, "case 12 read after the fill landed");
      check(channel_reads[a] == 1, "case 12 one fill");
      check(line_of(a) == expected(a) && memory_poison[a] == 1'b0, "case 12 channel line");
      wait_quiet(500);
    end

    // case 12b: an uncorrectable fill under a partial write poisons the read and the written-back line
    a = 44'hC08;
    flip0[a] = (288'd1 << 17) | (288'd1 << 100);
    host_write(a, 506, pattern(506), 64'h0000_0000_0000_00FF);
    read_lane(LANE_READ, a, 507);
    wait_read(507, 200);
    low_bytes = expected(a);
    check(read_data[507][63:0] == low_bytes[63:0] && read_poison[507] == 1'b1, "case 12b read poisoned");
    wait_quiet(500);
    check(writes_done.exists(a) && memory_poison[a] == 1'b1, "case 12b written back poisoned");

    // case 13: completions are picked round-robin over the write slots and then the read-lane entries, from
    // above the last pick. A full write in slot 0 and a flush of an absent line in read-lane entry 0 are
    // sent in one cycle and reach the pick together. After a lone flush the write goes first, and after a
    // lone write the flush does.
    wait_quiet(300);
    read_lane(LANE_FLUSH, 44'hE000, 700);
    wait_cpl(700, 20);
    idle_cycles(10);
    write_and_request(44'hE008, 702, '1, LANE_FLUSH, 44'hE004, 701);
    wait_cpl(701, 40);
    wait_cpl(702, 40);
    check(cpl_cycle.exists(701) && cpl_cycle.exists(702) && cpl_cycle[702] < cpl_cycle[701],
          "case 13 after a flush's completion, a write's completion goes before a flush's of the same cycle");
    wait_quiet(300);
    host_write(44'hE00C, 703, pattern(703), '1);
    wait_cpl(703, 20);
    idle_cycles(10);
    write_and_request(44'hE014, 705, '1, LANE_FLUSH, 44'hE010, 704);
    wait_cpl(704, 40);
    wait_cpl(705, 40);
    check(cpl_cycle.exists(704) && cpl_cycle.exists(705) && cpl_cycle[704] < cpl_cycle[705],
          "case 13 after a write's completion, a flush's completion goes before a write's of the same cycle");
    wait_quiet(300);

    // case 14: write-lane retirement under the retirement hold. With the channel's write port held, full
    // writes to new lines, one at a time and each from slot 0, leave HOLD_ABOVE + 1 dirty lines without an
    // entry, so retirement is held. Six more writes complete and wait to retire in slots 0 to 5. One
    // write-back let through ends the hold for three retirements, taken round-robin from above slot 0, and
    // a write sent then takes the lowest free slot. Once the write port drains, every other waiting write
    // retires and a second write takes the lowest free slot. Behind a flush completion held at cpl_, both
    // writes reach the completion pick together and the lower slot must complete first.
    begin
      logic [WR_ENTRIES-1:0] waiting;
      logic [WR_ENTRIES-1:0] in_use;
      int last;
      int freed;
      int first_slot;
      int second_slot;
      int lines_before;
      int start;

      // dirty lines up to the hold
      ch_wr_ready = 0;
      for (int i = 0; i <= HOLD_ABOVE; i++) begin
        host_write(44'hF000 + 44'(4 * i), 800 + i, pattern(800 + i), '1);
        start = cycle;
        while (wr_credits < WR_ENTRIES && cycle - start < 30) @(negedge clk);
      end
      check(wr_credits == WR_ENTRIES, "case 14 each write retires while the dirty lines are within the limit");
      idle_cycles(4);

      // six writes wait to retire
      for (int i = 0; i < WR_ENTRIES; i++) begin
        host_write(44'hF100 + 44'(4 * i), 840 + i, pattern(840 + i), '1);
      end
      for (int i = 0; i < WR_ENTRIES; i++) begin
        wait_cpl(840 + i, 50);
      end
      idle_cycles(20);
      check(wr_credits == 0, "case 14 retirement held with every write completed");
      waiting = '1;
      in_use = '1;
      last = 0;

      // flush completion held at cpl_
      cpl_ready = 0;
      read_lane(LANE_FLUSH, 44'hF400, 850);
      idle_cycles(8);
      check(cpl_valid && cpl_opcode == 1'b1 && cpl_tag == 16'(850), "case 14 flush completion held at cpl_");

      // The count that the hold goes by is two cycles old, so three writes retire before it holds again
      lines_before = lines_written();
      ch_wr_ready = 1;
      idle_cycles(2);
      ch_wr_ready = 0;
      idle_cycles(30);
      check(lines_written() == lines_before + 1, "case 14 one write-back let through");
      freed = wr_credits;
      check(freed == 3, $sformatf("case 14 three writes retire after one write-back (%0d)", freed));
      for (int i = 0; i < freed; i++) begin
        last = round_robin(waiting, last);
        waiting[last] = 1'b0;
        in_use[last] = 1'b0;
      end

      // first write into the lowest free slot
      first_slot = round_robin(~in_use, -1);
      in_use[first_slot] = 1'b1;
      host_write(44'hF200, 851, pattern(851), '1);

      // write port drained, every waiting write retires
      ch_wr_ready = 1;
      start = cycle;
      while (wr_credits < WR_ENTRIES - 1 && cycle - start < 300) @(negedge clk);
      check(wr_credits == WR_ENTRIES - 1, "case 14 the waiting writes retire once the write-backs drain");
      in_use = in_use & ~waiting;

      // second write, then both completions
      second_slot = round_robin(~in_use, -1);
      host_write(44'hF204, 852, pattern(852), '1);
      idle_cycles(8);
      cpl_ready = 1;
      wait_cpl(850, 20);
      wait_cpl(851, 20);
      wait_cpl(852, 20);
      check(cpl_cycle.exists(850) && cpl_cycle.exists(851) && cpl_cycle.exists(852) &&
            cpl_cycle[850] < cpl_cycle[851] && cpl_cycle[850] < cpl_cycle[852], "case 14 held flush completes first");
      check(cpl_cycle.exists(851) && cpl_cycle.exists(852) &&
            (cpl_cycle[852] < cpl_cycle[851]) == (second_slot < first_slot),
            $sformatf("case 14 writes expected in slots %0d (tag 851) and %0d (tag 852) complete lower slot first",
                      first_slot, second_slot));
      wait_quiet(500);
      check(rd_credits == RD_ENTRIES && wr_credits == WR_ENTRIES, "case 14 credits home");
    end

    // case 15: case 7b with the request in read-lane entry 1. A plain snoop of the same line, its BIRsp held
    // back, takes entry 0 first, and it also keeps the clean line from being evicted by the writes to other
    // lines. The fill landing makes the same-cycle write wait for a slow merge, so only the row of entry 1
    // keeps the read from returning the old line, and the flush from completing before the write-back that
    // holds the write.
    begin
      int start;
      int writes_before;

      // read in entry 1
      a = 44'h11004;
      host_write(a, 900, pattern(900), '1);
      wait_cpl(900, 50);
      start = cycle;
      while (!writes_done.exists(a) && cycle - start < 100) @(negedge clk);
      read_lane(LANE_SNOOP, a, 9);
      host_write(44'h11008, 901, pattern(901), 64'h0F);
      @(second_beat);
      while (second_beat_addr != 44'h11008) @(second_beat);
      @(negedge clk);
      host_write(44'h1100C, 902, pattern(902), 64'hFF);
      write_and_request(a, 903, 64'hFF00, LANE_READ, a, 903);
      wait_read(903, 100);
      check(read_data.exists(903) && read_data[903] == expected(a), "case 15 read in entry 1 sees the same-cycle write");
      check(!channel_reads.exists(a), "case 15 read line kept in the buffer");
      birsp(9);
      start = cycle;
      while (!snoop_done.exists(9) && cycle - start < 50) @(negedge clk);
      check(snoop_done.exists(9), "case 15 first snoop done after its BIRsp");

      // flush in entry 1
      a = 44'h11010;
      host_write(a, 904, pattern(904), '1);
      wait_cpl(904, 50);
      start = cycle;
      while (!writes_done.exists(a) && cycle - start < 100) @(negedge clk);
      writes_before = writes_done.exists(a) ? writes_done[a] : 0;
      read_lane(LANE_SNOOP, a, 10);
      host_write(44'h11014, 905, pattern(905), 64'h0F);
      @(second_beat);
      while (second_beat_addr != 44'h11014) @(second_beat);
      @(negedge clk);
      host_write(44'h11018, 906, pattern(906), 64'hFF);
      write_and_request(a, 907, 64'hFF00, LANE_FLUSH, a, 908);
      wait_cpl(908, 300);
      check(cpl_cycle.exists(908) && writes_done[a] == writes_before + 1 && last_write_cycle[a] <= cpl_cycle[908],
            "case 15 flush in entry 1 completes after the write-back of the same-cycle write");
      check(line_of(a) == expected(a), "case 15 channel holds the flushed line");
      check(!channel_reads.exists(a), "case 15 flushed line kept in the buffer");
      birsp(10);
      start = cycle;
      while (!snoop_done.exists(10) && cycle - start < 50) @(negedge clk);
      check(snoop_done.exists(10), "case 15 second snoop done after its BIRsp");
      wait_quiet(500);
      check(rd_credits == RD_ENTRIES && wr_credits == WR_ENTRIES, "case 15 credits home");
    end

    // case 11: memory BIST over the nine macros once the slice is idle. March C- spends 10 operations on
    // each of the 64 words, one a cycle (plan, Test structure). The start is registered in the cycle it
    // is high, and done rises two cycles after the last operation, once its read has been compared.
    bist_mode = 1;
    @(negedge clk);
    begin
      int start;
      int length;
      int expected_length;
      expected_length = 1 + 10 * BUFFER_LINES + 2;
      bist_start = 1;
      start = cycle;
      @(negedge clk);
      bist_start = 0;
      while (!bist_done && cycle - start < 5000) @(negedge clk);
      length = cycle - start;
      check(bist_done && !bist_fail && bist_macro_fail == '0, "case 11 BIST passes");
      check(length == expected_length,
            $sformatf("case 11 BIST start to done in %0d cycles, expected %0d", length, expected_length));
    end

    // the last line is also the verdict that the sign-off command reads
    if (errors == 0) begin
      $display("PASS merc_slice_tb (%0d checks)", checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d checks failed", errors, checks);
      $fatal(1, "FAIL merc_slice_tb: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: time-out");
    $fatal(1, "FAIL merc_slice_tb: time-out, credits %0d %0d idle %0b", rd_credits, wr_credits, idle);
  end

endmodule

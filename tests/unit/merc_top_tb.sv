// Bring-up bench of merc_top: reset, AXI4-Lite on both divider phases, a read's latency, a
// write and read back, a snoop, the TAP and memory BIST from one start source
module merc_top_tb;
  import merc_pkg::*;

  localparam logic [31:0] IDCODE = 32'h1000_0001;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic trst_n = 1'b0;

  logic host_req_valid = 1'b0;
  logic host_req_ready;
  logic host_req_opcode = 1'b0;
  logic [HOST_ADDR_W-1:0] host_req_addr = '0;
  logic [TAG_W-1:0] host_req_tag = '0;
  logic host_rwd_valid = 1'b0;
  logic host_rwd_ready;
  logic [HOST_ADDR_W-1:0] host_rwd_addr = '0;
  logic [TAG_W-1:0] host_rwd_tag = '0;
  logic [LINE_W-1:0] host_rwd_data = '0;
  logic [BE_W-1:0] host_rwd_be = '0;
  logic host_rwd_poison = 1'b0;
  logic host_drs_valid;
  logic host_drs_ready = 1'b1;
  logic [TAG_W-1:0] host_drs_tag;
  logic [LINE_W-1:0] host_drs_data;
  logic host_drs_poison;
  logic host_ndr_valid;
  logic host_ndr_ready = 1'b1;
  logic [TAG_W-1:0] host_ndr_tag;
  logic host_ndr_opcode;
  logic host_bisnp_valid;
  logic host_bisnp_ready = 1'b1;
  logic [HOST_ADDR_W-1:0] host_bisnp_addr;
  logic [SNOOP_ID_W-1:0] host_bisnp_id;
  logic host_bisnp_opcode;
  logic host_birsp_valid = 1'b0;
  logic host_birsp_ready;
  logic [SNOOP_ID_W-1:0] host_birsp_id = '0;
  logic [1:0] host_birsp_opcode = '0;

  logic [3:0] ch_cmd_valid;
  logic [3:0] ch_cmd_write;
  logic [LINE_ADDR_W-1:0] ch_cmd_addr [4];
  logic [3:0] ch_wr_valid;
  logic [BEAT_W-1:0] ch_wr_data [4];
  logic [3:0] ch_flush_req;
  logic [3:0] ch_flush_ack = '0;

  logic axi_clk;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [15:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic bist_mode = 1'b0;
  logic bist_start = 1'b0;
  logic bist_done;
  logic bist_fail;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int break_check = 0;
  bit latency_window = 1'b0;

  always #0.5555 clk = ~clk;
  always #10 tck = ~tck;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // channel controller's flush acknowledge
  always @(negedge clk) begin
    ch_flush_ack = ch_flush_req;
  end

  // +break=N spoils check number N once, to show that the checks can fail
  task automatic check(bit ok, string what);
    checks++;
    if (checks == break_check) begin
      ok = !ok;
    end
    if (!ok) begin
      errors++;
      $display("MISS %0d: %s (cycle %0d)", checks, what, cycle);
    end
  endtask

  // trst_n has no removal check in the constraints: it rises with tms high, and in Test-Logic-Reset
  // with tms high the D input of every TAP flop equals the value that the reset holds it at, so a
  // release inside the recovery or removal window of either tck edge leaves each flop at that value.
  // Both conditions are checked at every release, and again before the first rising edge of tck
  // after it when the release comes while tck is high (tms moves only on falling edges).
  // +trst_tms_low releases with tms low, to show that the check can fail.
  task automatic check_tap_at_rest(string when);
    check(tms === 1'b1
          && dut.u_tap.u_state.d === dut.u_tap.u_state.q
          && dut.u_tap.u_ir_shift.d === dut.u_tap.u_ir_shift.q
          && dut.u_tap.u_ir.d === dut.u_tap.u_ir.q
          && dut.u_tap.u_request.d === dut.u_tap.u_request.q
          && dut.u_tap.u_tdo.d === dut.u_tap.u_tdo.q,
          $sformatf("tms high and every TAP flop's D at its reset value %s", when));
  endtask

  always @(posedge trst_n) begin
    check_tap_at_rest("at the release of trst_n");
    if (tck === 1'b1) begin
      @(negedge tck);
      #1;
      check_tap_at_rest("in the low phase of tck after the release");
    end
  end

  merc_top #(
    .IDCODE(IDCODE)
  ) dut (
    .clk(clk), .rst_n(rst_n), .rst_axi_n(rst_axi_n),
    .host_req_valid(host_req_valid), .host_req_ready(host_req_ready), .host_req_opcode(host_req_opcode),
    .host_req_addr(host_req_addr), .host_req_tag(host_req_tag),
    .host_rwd_valid(host_rwd_valid), .host_rwd_ready(host_rwd_ready), .host_rwd_addr(host_rwd_addr),
    .host_rwd_tag(host_rwd_tag), .host_rwd_data(host_rwd_data), .host_rwd_be(host_rwd_be),
    .host_rwd_poison(host_rwd_poison),
    .host_drs_valid(host_drs_valid), .host_drs_ready(host_drs_ready), .host_drs_tag(host_drs_tag),
    .host_drs_data(host_drs_data), .host_drs_poison(host_drs_poison),
    .host_ndr_valid(host_ndr_valid), .host_ndr_ready(host_ndr_ready), .host_ndr_tag(host_ndr_tag),
    .host_ndr_opcode(host_ndr_opcode),
    .host_bisnp_valid(host_bisnp_valid), .host_bisnp_ready(host_bisnp_ready), .host_bisnp_addr(host_bisnp_addr),
    .host_bisnp_id(host_bisnp_id), .host_bisnp_opcode(host_bisnp_opcode),
    .host_birsp_valid(host_birsp_valid), .host_birsp_ready(host_birsp_ready), .host_birsp_id(host_birsp_id),
    .host_birsp_opcode(host_birsp_opcode),
    .ch0_cmd_valid(ch_cmd_valid[0]), .ch0_cmd_ready(1'b1), .ch0_cmd_write(ch_cmd_write[0]), .ch0_cmd_addr(ch_cmd_addr[0]),
    .ch0_wr_valid(ch_wr_valid[0]), .ch0_wr_ready(1'b1), .ch0_wr_data(ch_wr_data[0]), .ch0_rd_valid(1'b0),
    .ch0_rd_data('0), .ch0_flush_req(ch_flush_req[0]), .ch0_flush_ack(ch_flush_ack[0]),
    .ch1_cmd_valid(ch_cmd_valid[1]), .ch1_cmd_ready(1'b1), .ch1_cmd_write(ch_cmd_write[1]), .ch1_cmd_addr(ch_cmd_addr[1]),
    .ch1_wr_valid(ch_wr_valid[1]), .ch1_wr_ready(1'b1), .ch1_wr_data(ch_wr_data[1]), .ch1_rd_valid(1'b0),
    .ch1_rd_data('0), .ch1_flush_req(ch_flush_req[1]), .ch1_flush_ack(ch_flush_ack[1]),
    .ch2_cmd_valid(ch_cmd_valid[2]), .ch2_cmd_ready(1'b1), .ch2_cmd_write(ch_cmd_write[2]), .ch2_cmd_addr(ch_cmd_addr[2]),
    .ch2_wr_valid(ch_wr_valid[2]), .ch2_wr_ready(1'b1), .ch2_wr_data(ch_wr_data[2]), .ch2_rd_valid(1'b0),
    .ch2_rd_data('0), .ch2_flush_req(ch_flush_req[2]), .ch2_flush_ack(ch_flush_ack[2]),
    .ch3_cmd_valid(ch_cmd_valid[3]), .ch3_cmd_ready(1'b1), .ch3_cmd_write(ch_cmd_write[3]), .ch3_cmd_addr(ch_cmd_addr[3]),
    .ch3_wr_valid(ch_wr_valid[3]), .ch3_wr_ready(1'b1), .ch3_wr_data(ch_wr_data[3]), .ch3_rd_valid(1'b0),
    .ch3_rd_data('0), .ch3_flush_req(ch_flush_req[3]), .ch3_flush_ack(ch_flush_ack[3]),
    .axi_clk(axi_clk), .axi_awvalid(axi_awvalid), .axi_awready(axi_awready), .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid), .axi_wready(axi_wready), .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid), .axi_bready(axi_bready), .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .bist_mode(bist_mode), .bist_start(bist_start), .bist_done(bist_done), .bist_fail(bist_fail),
    .tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo), .trst_n(trst_n)
  );

  // the specification's read latency: DRS valid no later than 11 cycles after the Req handshake
  bit read_waiting = 1'b0;
  int read_age = 0;

  always @(posedge clk) begin
    if (latency_window && host_req_valid && host_req_ready && (host_req_opcode == OP_MEM_RD)) begin
      read_waiting <= 1'b1;
      read_age <= 1;
    end else if (read_waiting) begin
      read_age <= read_age + 1;
      if (host_drs_valid) begin
        read_waiting <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk) !(read_waiting && (read_age == 11) && !host_drs_valid)) else begin
    errors++;
    $display("MISS read latency over 11 cycles (cycle %0d)", cycle);
  end

  // AXI4-Lite master on the forwarded clock: inputs change and ready is looked at on the
  // falling edge, so a transfer happens on the next rising edge when both are high there
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb, output logic [1:0] resp);
    @(negedge axi_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = addr;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strb;
    axi_bready = 1'b1;
    while (axi_awvalid || axi_wvalid) begin
      logic aw_done;
      logic w_done;
      aw_done = axi_awready;
      w_done = axi_wready;
      @(negedge axi_clk);
      if (aw_done) axi_awvalid = 1'b0;
      if (w_done) axi_wvalid = 1'b0;
    end
    while (!axi_bvalid) @(negedge axi_clk);
    resp = axi_bresp;
    @(negedge axi_clk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(negedge axi_clk);
    axi_arvalid = 1'b1;
    axi_araddr = addr;
    axi_rready = 1'b1;
    while (!axi_arready) @(negedge axi_clk);
    @(negedge axi_clk);
    axi_arvalid = 1'b0;
    while (!axi_rvalid) @(negedge axi_clk);
    data = axi_rdata;
    resp = axi_rresp;
    @(negedge axi_clk);
    axi_rready = 1'b0;
  endtask

  task automatic axi_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask, string what);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    check(((data & mask) == (expected & mask)) && (resp == 2'd0), $sformatf("%s: read %h resp %0d, expected %h", what, data, resp, expected));
  endtask

  // host ports
  task automatic host_read(input logic [HOST_ADDR_W-1:0] addr, input logic [TAG_W-1:0] tag, output int handshake);
    @(negedge clk);
    host_req_valid = 1'b1;
    host_req_opcode = OP_MEM_RD;
    host_req_addr = addr;
    host_req_tag = tag;
    while (!host_req_ready) @(negedge clk);
    handshake = cycle;
    @(negedge clk);
    host_req_valid = 1'b0;
  endtask

  task automatic host_write(input logic [HOST_ADDR_W-1:0] addr, input logic [TAG_W-1:0] tag, input logic [LINE_W-1:0] data, input logic [BE_W-1:0] be);
    @(negedge clk);
    host_rwd_valid = 1'b1;
    host_rwd_addr = addr;
    host_rwd_tag = tag;
    host_rwd_data = data;
    host_rwd_be = be;
    while (!host_rwd_ready) @(negedge clk);
    @(negedge clk);
    host_rwd_valid = 1'b0;
  endtask

  task automatic wait_drs(input logic [TAG_W-1:0] tag, output int arrival, output logic [LINE_W-1:0] data);
    int limit = 200;
    do begin
      @(negedge clk);
      limit--;
    end while (!(host_drs_valid && host_drs_ready) && limit > 0);
    arrival = cycle;
    data = host_drs_data;
    check(limit > 0 && host_drs_tag == tag, $sformatf("DRS with tag %h (got %h)", tag, host_drs_tag));
  endtask

  task automatic wait_ndr(input logic [TAG_W-1:0] tag, input logic opcode);
    int limit = 200;
    do begin
      @(negedge clk);
      limit--;
    end while (!(host_ndr_valid && host_ndr_ready) && limit > 0);
    check(limit > 0 && host_ndr_tag == tag && host_ndr_opcode == opcode, $sformatf("NDR with tag %h opcode %0d", tag, opcode));
  endtask

  // TAP: tms and tdi change on the falling edge, tdo is taken on the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], unused);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_dr(input int length, input logic [47:0] data_in, output logic [47:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // resets
  task automatic core_reset(input int length, input bit odd);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    while ((cycle % 2) != int'(odd)) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_open();
    int limit = 200;
    while (!host_req_ready && limit > 0) begin
      @(negedge clk);
      limit--;
    end
    check(limit > 0, "host ports open after reset");
  endtask

  // AXI edges fall on even or odd core cycles depending on the release of the core reset
  int axi_edge_parity;
  always @(posedge axi_clk) axi_edge_parity = cycle % 2;

  logic [31:0] read_data;
  logic [1:0] response;
  logic [47:0] tap_out;
  logic [LINE_W-1:0] line;
  logic [LINE_W-1:0] expected_line;
  int handshake;
  int arrival;
  int parity_first;
  string source;
  string fault;
  logic [63:0] expect_mask;

  initial begin
    if (!$value$plusargs("break=%d", break_check)) break_check = 0;
    if (!$value$plusargs("source=%s", source)) source = "axi";
    if (!$value$plusargs("sram_fault=%s", fault)) fault = "";
    if (!$value$plusargs("expect_mask=%h", expect_mask)) expect_mask = '0;

    // all three resets at their minimum lengths
    repeat (3) @(posedge clk);
    fork
      begin
        repeat (2) @(posedge tck);
        if ($test$plusargs("trst_tms_low")) tms = 1'b0;
        trst_n = 1'b1;
      end
      begin
        repeat (16) @(negedge clk);
        rst_axi_n = 1'b1;
      end
      core_reset(16, 1'b0);
    join
    wait_open();
    $display("reset done at cycle %0d", cycle);

    // AXI on the first divider phase
    axi_expect(16'h000, 32'h4D45_5243, 32'hFFFF_FFFF, "ID");
    axi_expect(16'h004, 32'h3, 32'hFFFF_FFFF, "CTRL reset value");
    axi_write(16'h004, 32'h2, 4'h1, response);
    check(response == 2'd0, "CTRL write OKAY");
    axi_expect(16'h004, 32'h2, 32'hFFFF_FFFF, "CTRL written");
    axi_read(16'h400, read_data, response);
    check(response == 2'd2 && read_data == 32'd0, "unmapped read SLVERR");
    parity_first = axi_edge_parity;

    // core reset alone, released on the other phase; CTRL keeps its value
    core_reset(16, 1'b1);
    wait_open();
    axi_expect(16'h004, 32'h2, 32'hFFFF_FFFF, "CTRL kept over a core reset");
    axi_expect(16'h000, 32'h4D45_5243, 32'hFFFF_FFFF, "ID on the second phase");
    check(axi_edge_parity != parity_first, "both divider phases seen");
    axi_write(16'h004, 32'h3, 4'h1, response);

    $display("AXI on both phases done at cycle %0d", cycle);

    // a buffer hit alone, for the latency: a full write makes the line whole
    for (int w = 0; w < 16; w++) expected_line[32*w +: 32] = 32'h5A5A_0000 + 32'(w);
    host_write(46'h0000_0123_4562, 16'h0010, expected_line, {64{1'b1}});
    wait_ndr(16'h0010, 1'b0);
    repeat (4) @(negedge clk);
    latency_window = 1'b1;
    if ($test$plusargs("drs_stall")) begin
      fork
        begin
          repeat (6) @(negedge clk);
          host_drs_ready = 1'b0;
          repeat (8) @(negedge clk);
          host_drs_ready = 1'b1;
        end
      join_none
    end
    host_read(46'h0000_0123_4562, 16'h0011, handshake);
    wait_drs(16'h0011, arrival, line);
    latency_window = 1'b0;
    $display("read latency: handshake cycle %0d, DRS valid cycle %0d, %0d cycles", handshake, arrival, arrival - handshake);
    check(arrival - handshake <= 11, "read latency within 11 cycles");
    check(line == expected_line, "buffer hit returns the written line");

    // full write then read back
    for (int w = 0; w < 16; w++) expected_line[32*w +: 32] = 32'hA5A5_0000 + 32'(w);
    host_write(46'h0000_0000_0105, 16'h0022, expected_line, {64{1'b1}});
    wait_ndr(16'h0022, 1'b0);
    host_read(46'h0000_0000_0105, 16'h0023, handshake);
    wait_drs(16'h0023, arrival, line);
    check(line == expected_line, "read returns the written line");

    // snoop: post, BISnp, BIRsp, done
    axi_write(16'h200, 32'h0000_0457, 4'hF, response);
    axi_write(16'h204, 32'h0000_0000, 4'hF, response);
    axi_write(16'h208, 32'h0000_0001, 4'hF, response);
    check(response == 2'd0, "snoop post OKAY");
    begin
      int limit = 200;
      while (!(host_bisnp_valid && host_bisnp_ready) && limit > 0) begin
        @(negedge clk);
        limit--;
      end
      check(limit > 0 && host_bisnp_addr == 46'h457 && host_bisnp_id == 4'd0 && host_bisnp_opcode == 1'b1, "BISnp sent");
    end
    axi_expect(16'h008, 32'h10, 32'h3F0, "one snoop outstanding");
    @(negedge clk);
    host_birsp_valid = 1'b1;
    host_birsp_id = 4'd0;
    host_birsp_opcode = 2'd2;
    while (!host_birsp_ready) @(negedge clk);
    @(negedge clk);
    host_birsp_valid = 1'b0;
    repeat (40) @(posedge clk);
    axi_expect(16'h20C, 32'h0020_0001, 32'h0F3F_FFFF, "SNP_DONE after BIRsp");
    axi_expect(16'h008, 32'h0, 32'h3F0, "no snoop outstanding");

    // an unexpected BIRsp sets the sticky bit, write 1 clears it
    @(negedge clk);
    host_birsp_valid = 1'b1;
    host_birsp_id = 4'd5;
    while (!host_birsp_ready) @(negedge clk);
    @(negedge clk);
    host_birsp_valid = 1'b0;
    repeat (10) @(posedge clk);
    axi_expect(16'h008, 32'h200, 32'h200, "unexpected BIRsp flagged");
    axi_write(16'h008, 32'h200, 4'h2, response);
    axi_expect(16'h008, 32'h0, 32'h200, "unexpected BIRsp cleared");

    // error counter: the stand-in slice reports a CE on reads with address bit 45 set
    if ($test$plusargs("stand_in")) begin
      host_read(46'h2000_0000_0001, 16'h0031, handshake);
      wait_drs(16'h0031, arrival, line);
      repeat (10) @(posedge clk);
      axi_expect(16'h110, 32'h1, 32'hFFFF, "ERRCNT slice 1 CE");
    end
    axi_write(16'h110, 32'h0, 4'hF, response);
    check(response == 2'd0, "ERRCNT write OKAY");
    axi_expect(16'h110, 32'h0, 32'hFFFF, "ERRCNT cleared");

    // TAP: IDCODE after reset, then the MBIST register
    begin
      logic unused;
      tap_step(1'b0, 1'b0, unused);
    end
    tap_dr(32, '0, tap_out);
    check(tap_out[31:0] == IDCODE, $sformatf("IDCODE %h", tap_out[31:0]));
    tap_ir(4'b1000);
    tap_dr(48, '0, tap_out);
    check(tap_out[2:0] == 3'b000, "MBIST status idle");

    // memory BIST from one source
    case (source)
      "pin": begin
        bist_mode = 1'b1;
        repeat (4) @(posedge clk);
        bist_start = 1'b1;
      end
      "tap": tap_dr(48, 48'h1, tap_out);
      default: axi_write(16'h300, 32'h1, 4'hF, response);
    endcase
    begin
      int limit = 20000;
      while (!bist_done && limit > 0) begin
        @(negedge clk);
        limit--;
      end
      check(limit > 0, $sformatf("BIST done from %s", source));
    end
    check(!host_req_ready && !host_rwd_ready && !host_birsp_ready, "host ports closed after BIST");
    check(bist_fail == (fault != ""), $sformatf("bist_fail %0d with fault '%s'", bist_fail, fault));
    axi_expect(16'h304, {29'd0, fault != "", 2'b10}, 32'h7, "BIST_STATUS");
    begin
      logic [63:0] bits;
      axi_read(16'h308, read_data, response);
      bits[31:0] = read_data;
      axi_read(16'h30C, read_data, response);
      bits[63:32] = read_data;
      check(bits == expect_mask, $sformatf("AXI macro fail bits %h, expected %h", bits, expect_mask));
      tap_dr(48, '0, tap_out);
      check({19'd0, tap_out[47:3]} == expect_mask, $sformatf("TAP macro fail bits %h, expected %h", tap_out[47:3], expect_mask));
      check(tap_out[2:0] == {fault != "", 2'b10}, $sformatf("TAP BIST status %b", tap_out[2:0]));
    end
    axi_write(16'h208, 32'h0, 4'hF, response);
    check(response == 2'd2, "snoop post refused after BIST");

    // a new core reset opens the host ports again
    bist_start = 1'b0;
    bist_mode = 1'b0;
    core_reset(16, 1'b0);
    wait_open();

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("merc_top_tb: %0d checks failed", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("merc_top_tb: time-out");
    $finish;
  end

endmodule

// Self-checking testbench of merc_top; +test=NAME selects the run

module merc_tb;
  import merc_pkg::*;
  import merc_model::*;

  // clocks
  real period_ns;
  logic clk;
  logic tck;
  bit tck_run;
  bit tck_held;
  longint cycle;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    tck = 1'b0;
    forever begin
      #10.0;
      if ((tck_run || tck) && !tck_held) begin
        tck = ~tck;
      end
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // pins
  logic rst_n;
  logic rst_axi_n;
  logic trst_n;

  logic host_req_valid;
  logic host_req_ready;
  logic host_req_opcode;
  logic [HOST_ADDR_W-1:0] host_req_addr;
  logic [TAG_W-1:0] host_req_tag;
  logic host_rwd_valid;
  logic host_rwd_ready;
  logic [HOST_ADDR_W-1:0] host_rwd_addr;
  logic [TAG_W-1:0] host_rwd_tag;
  logic [LINE_W-1:0] host_rwd_data;
  logic [BE_W-1:0] host_rwd_be;
  logic host_rwd_poison;
  logic host_drs_valid;
  logic host_drs_ready;
  logic [TAG_W-1:0] host_drs_tag;
  logic [LINE_W-1:0] host_drs_data;
  logic host_drs_poison;
  logic host_ndr_valid;
  logic host_ndr_ready;
  logic [TAG_W-1:0] host_ndr_tag;
  logic host_ndr_opcode;
  logic host_bisnp_valid;
  logic host_bisnp_ready;
  logic [HOST_ADDR_W-1:0] host_bisnp_addr;
  logic [SNOOP_ID_W-1:0] host_bisnp_id;
  logic host_bisnp_opcode;
  logic host_birsp_valid;
  logic host_birsp_ready;
  logic [SNOOP_ID_W-1:0] host_birsp_id;
  logic [1:0] host_birsp_opcode;

  logic ch_cmd_valid[4];
  logic ch_cmd_ready[4];
  logic ch_cmd_write[4];
  logic [LINE_ADDR_W-1:0] ch_cmd_addr[4];
  logic ch_wr_valid[4];
  logic ch_wr_ready[4];
  logic [BEAT_W-1:0] ch_wr_data[4];
  logic ch_rd_valid[4];
  logic [BEAT_W-1:0] ch_rd_data[4];
  logic ch_flush_req[4];
  logic ch_flush_ack[4];
  logic ch_flush_done[4];

  logic axi_clk;
  logic axi_awvalid;
  logic axi_awready;
  logic [15:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [15:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic bist_mode;
  logic bist_start;
  logic bist_done;
  logic bist_fail;
  logic tms;
  logic tdi;
  logic tdo;

  // bench controls
  logic drs_stall;
  logic ndr_stall;
  logic bisnp_stall;
  logic host_abort;
  logic drs_capture;
  logic cmd_stall[4];
  logic wr_stall[4];
  logic beat_gaps;
  logic rd_hold[4];
  int channel_latency_min;
  int channel_latency_max;
  logic reset_quiet;
  logic reset_acted;
  logic outputs_judged;

  merc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .rst_axi_n(rst_axi_n),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_req_opcode(host_req_opcode),
    .host_req_addr(host_req_addr),
    .host_req_tag(host_req_tag),
    .host_rwd_valid(host_rwd_valid),
    .host_rwd_ready(host_rwd_ready),
    .host_rwd_addr(host_rwd_addr),
    .host_rwd_tag(host_rwd_tag),
    .host_rwd_data(host_rwd_data),
    .host_rwd_be(host_rwd_be),
    .host_rwd_poison(host_rwd_poison),
    .host_drs_valid(host_drs_valid),
    .host_drs_ready(host_drs_ready),
    .host_drs_tag(host_drs_tag),
    .host_drs_data(host_drs_data),
    .host_drs_poison(host_drs_poison),
    .host_ndr_valid(host_ndr_valid),
    .host_ndr_ready(host_ndr_ready),
    .host_ndr_tag(host_ndr_tag),
    .host_ndr_opcode(host_ndr_opcode),
    .host_bisnp_valid(host_bisnp_valid),
    .host_bisnp_ready(host_bisnp_ready),
    .host_bisnp_addr(host_bisnp_addr),
    .host_bisnp_id(host_bisnp_id),
    .host_bisnp_opcode(host_bisnp_opcode),
    .host_birsp_valid(host_birsp_valid),
    .host_birsp_ready(host_birsp_ready),
    .host_birsp_id(host_birsp_id),
    .host_birsp_opcode(host_birsp_opcode),
    .ch0_cmd_valid(ch_cmd_valid[0]),
    .ch0_cmd_ready(ch_cmd_ready[0]),
    .ch0_cmd_write(ch_cmd_write[0]),
    .ch0_cmd_addr(ch_cmd_addr[0]),
    .ch0_wr_valid(ch_wr_valid[0]),
    .ch0_wr_ready(ch_wr_ready[0]),
    .ch0_wr_data(ch_wr_data[0]),
    .ch0_rd_valid(ch_rd_valid[0]),
    .ch0_rd_data(ch_rd_data[0]),
    .ch0_flush_req(ch_flush_req[0]),
    .ch0_flush_ack(ch_flush_ack[0]),
    .ch1_cmd_valid(ch_cmd_valid[1]),
    .ch1_cmd_ready(ch_cmd_ready[1]),
    .ch1_cmd_write(ch_cmd_write[1]),
    .ch1_cmd_addr(ch_cmd_addr[1]),
    .ch1_wr_valid(ch_wr_valid[1]),
    .ch1_wr_ready(ch_wr_ready[1]),
    .ch1_wr_data(ch_wr_data[1]),
    .ch1_rd_valid(ch_rd_valid[1]),
    .ch1_rd_data(ch_rd_data[1]),
    .ch1_flush_req(ch_flush_req[1]),
    .ch1_flush_ack(ch_flush_ack[1]),
    .ch2_cmd_valid(ch_cmd_valid[2]),
    .ch2_cmd_ready(ch_cmd_ready[2]),
    .ch2_cmd_write(ch_cmd_write[2]),
    .ch2_cmd_addr(ch_cmd_addr[2]),
    .ch2_wr_valid(ch_wr_valid[2]),
    .ch2_wr_ready(ch_wr_ready[2]),
    .ch2_wr_data(ch_wr_data[2]),
    .ch2_rd_valid(ch_rd_valid[2]),
    .ch2_rd_data(ch_rd_data[2]),
    .ch2_flush_req(ch_flush_req[2]),
    .ch2_flush_ack(ch_flush_ack[2]),
    .ch3_cmd_valid(ch_cmd_valid[3]),
    .ch3_cmd_ready(ch_cmd_ready[3]),
    .ch3_cmd_write(ch_cmd_write[3]),
    .ch3_cmd_addr(ch_cmd_addr[3]),
    .ch3_wr_valid(ch_wr_valid[3]),
    .ch3_wr_ready(ch_wr_ready[3]),
    .ch3_wr_data(ch_wr_data[3]),
    .ch3_rd_valid(ch_rd_valid[3]),
    .ch3_rd_data(ch_rd_data[3]),
    .ch3_flush_req(ch_flush_req[3]),
    .ch3_flush_ack(ch_flush_ack[3]),
    .axi_clk(axi_clk),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n)
  );

  merc_host_driver u_host (
    .clk(clk),
    .cycle(cycle),
    .drs_stall(drs_stall),
    .ndr_stall(ndr_stall),
    .bisnp_stall(bisnp_stall),
    .abort(host_abort),
    .capture(drs_capture),
    .judge(outputs_judged),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_req_opcode(host_req_opcode),
    .host_req_addr(host_req_addr),
    .host_req_tag(host_req_tag),
    .host_rwd_valid(host_rwd_valid),
    .host_rwd_ready(host_rwd_ready),
    .host_rwd_addr(host_rwd_addr),
    .host_rwd_tag(host_rwd_tag),
    .host_rwd_data(host_rwd_data),
    .host_rwd_be(host_rwd_be),
    .host_rwd_poison(host_rwd_poison),
    .host_drs_valid(host_drs_valid),
    .host_drs_ready(host_drs_ready),
    .host_drs_tag(host_drs_tag),
    .host_drs_data(host_drs_data),
    .host_drs_poison(host_drs_poison),
    .host_ndr_valid(host_ndr_valid),
    .host_ndr_ready(host_ndr_ready),
    .host_ndr_tag(host_ndr_tag),
    .host_ndr_opcode(host_ndr_opcode),
    .host_bisnp_valid(host_bisnp_valid),
    .host_bisnp_ready(host_bisnp_ready),
    .host_bisnp_addr(host_bisnp_addr),
    .host_bisnp_id(host_bisnp_id),
    .host_bisnp_opcode(host_bisnp_opcode),
    .host_birsp_valid(host_birsp_valid),
    .host_birsp_ready(host_birsp_ready),
    .host_birsp_id(host_birsp_id),
    .host_birsp_opcode(host_birsp_opcode)
  );

  for (genvar n = 0; n < 4; n++) begin : g_channel
    merc_channel_model u_channel (
      .clk(clk),
      .channel(2'(n)),
      .cycle(cycle),
      .cmd_stall(cmd_stall[n]),
      .wr_stall(wr_stall[n]),
      .beat_gaps(beat_gaps),
      .rd_hold(rd_hold[n]),
      .latency_min(channel_latency_min),
      .latency_max(channel_latency_max),
      .check_reset_quiet(reset_quiet),
      .judge(outputs_judged),
      .cmd_valid(ch_cmd_valid[n]),
      .cmd_ready(ch_cmd_ready[n]),
      .cmd_write(ch_cmd_write[n]),
      .cmd_addr(ch_cmd_addr[n]),
      .wr_valid(ch_wr_valid[n]),
      .wr_ready(ch_wr_ready[n]),
      .wr_data(ch_wr_data[n]),
      .rd_valid(ch_rd_valid[n]),
      .rd_data(ch_rd_data[n]),
      .flush_req(ch_flush_req[n]),
      .flush_ack(ch_flush_ack[n]),
      .flush_done(ch_flush_done[n])
    );
  end

  // register map
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CTRL = 16'h004;
  localparam logic [15:0] REG_STATUS = 16'h008;
  localparam logic [15:0] REG_ERRCNT = 16'h100;
  localparam logic [15:0] REG_SNP_ADDR_LO = 16'h200;
  localparam logic [15:0] REG_SNP_ADDR_HI = 16'h204;
  localparam logic [15:0] REG_SNP_POST = 16'h208;
  localparam logic [15:0] REG_SNP_DONE = 16'h20C;
  localparam logic [15:0] REG_BIST_CTRL = 16'h300;
  localparam logic [15:0] REG_BIST_STATUS = 16'h304;
  localparam logic [15:0] REG_BIST_FAIL_LO = 16'h308;
  localparam logic [15:0] REG_BIST_FAIL_HI = 16'h30C;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] EXPECTED_IDCODE = 32'h1000_0001;

  string test_name;
  int seed;
  random_source random;
  engine_model m;
  logic [15:0] read_tag;
  logic [15:0] update_tag;
  longint watchdog_limit;
  bit axi_abort;
  bit tap_abort;
  bit auto_birsp;
  int auto_writeback_percent;
  int birsp_delay_max;

  // requests of the progress run, and those still to be served
  bit progress_on;
  host_request progress_requests[$];
  host_request progress_waiting[$];

  // reset and flush bookkeeping seen at the ports
  int rst_low_cycles;
  int axi_rst_low_cycles;
  bit [3:0] flush_pending;
  bit [3:0] flush_acked;
  bit x_check_core;
  bit x_check_axi;
  bit x_check_tap;

  // ---------------------------------------------------------------------------------------------------------------
  // request helpers

  function automatic void watch_progress(host_request request);
    if (progress_on) begin
      progress_requests.push_back(request);
      progress_waiting.push_back(request);
    end
  endfunction

  function automatic host_request push_read(logic [45:0] address, longint not_before = 0);
    host_request request;
    request = new();
    request.write = 0;
    request.opcode = OP_MEM_RD;
    request.address = address;
    request.tag = read_tag;
    request.not_before = not_before;
    read_tag++;
    m.req_queue.push_back(request);
    watch_progress(request);
    return request;
  endfunction

  function automatic host_request push_flush(logic [45:0] address, longint not_before = 0);
    host_request request;
    request = new();
    request.write = 0;
    request.opcode = OP_MEM_FLUSH;
    request.address = address;
    request.tag = update_tag;
    request.not_before = not_before;
    update_tag++;
    m.req_queue.push_back(request);
    watch_progress(request);
    return request;
  endfunction

  function automatic host_request push_write(logic [45:0] address, logic [511:0] data, logic [63:0] enables,
                                             bit poison = 0, longint not_before = 0);
    host_request request;
    request = new();
    request.write = 1;
    request.opcode = 0;
    request.address = address;
    request.tag = update_tag;
    request.data = data;
    request.enables = enables;
    request.poison = poison;
    request.not_before = not_before;
    update_tag++;
    m.rwd_queue.push_back(request);
    watch_progress(request);
    return request;
  endfunction

  function automatic logic [63:0] partial_enables();
    logic [63:0] enables;
    do begin
      enables = random.next();
    end while (enables == 0 || enables == ALL_BYTES);
    return enables;
  endfunction

  function automatic logic [45:0] pool_address(int slice, int pool, int base = 0);
    logic [43:0] upper;
    upper = 44'(base) + 44'(random.below(pool));
    return {upper, 2'(slice)};
  endfunction

  // fresh lines for directed cases, never used by random traffic
  int fresh_count = 0;

  function automatic logic [45:0] fresh_address(int slice);
    fresh_count++;
    return {44'h8_0000_0000 + 44'(fresh_count), 2'(slice)};
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_accepted(host_request request, int limit = 4000);
    int waited;
    waited = 0;
    while (request.accepted < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (request.accepted < 0) begin
      fail($sformatf("cycle %0d: %s tag %h to line %h not accepted within %0d cycles", cycle,
                     request.write ? "MemWr" : "Req", request.tag, request.address, limit));
    end
  endtask

  task automatic wait_done(host_request request, int limit = 4000);
    int waited;
    waited = 0;
    while (request.done_cycle < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (request.done_cycle < 0) begin
      fail($sformatf("cycle %0d: tag %h to line %h (accepted %0d) not answered within %0d cycles", cycle,
                     request.tag, request.address, request.accepted, limit));
    end
  endtask

  task automatic wait_quiet(int limit = 20000);
    int waited;
    waited = 0;
    while ((m.req_queue.size() != 0 || m.rwd_queue.size() != 0 || m.outstanding() != 0 || host_req_valid ||
            host_rwd_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("cycle %0d: engine not quiet after %0d cycles: %0d reads and %0d writes or flushes outstanding, %0d+%0d queued",
                     cycle, limit, m.reads.size(), m.updates.size(), m.req_queue.size(), m.rwd_queue.size()));
    end
    wait_cycles(4);
  endtask

  task automatic wait_host_ready(int limit = 3000);
    int waited;
    waited = 0;
    while (!(host_req_ready === 1'b1 && host_rwd_ready === 1'b1) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("cycle %0d: host ports still not ready %0d cycles after reset (req %b rwd %b)", cycle, limit,
                     host_req_ready, host_rwd_ready));
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // AXI4-Lite master on the forwarded clock

  // The master works half a clk period before each rising edge of axi_clk: outputs of either clock domain are
  // settled there, and what it drives is what the engine samples at that edge.
  task automatic axi_tick();
    @(posedge axi_clk);
    #(period_ns * 1.5);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit aw_done;
    bit w_done;
    bit aw_now;
    bit w_now;
    int waited;
    int order;
    response = 2'bxx;
    order = random.below(3);
    axi_tick();
    if (axi_abort) begin
      return;
    end
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = (order != 2);
    axi_wvalid = (order != 1);
    axi_bready = random.chance(50);
    aw_done = 0;
    w_done = 0;
    waited = 0;
    while (!(aw_done && w_done)) begin
      aw_now = axi_awvalid && axi_awready === 1'b1;
      w_now = axi_wvalid && axi_wready === 1'b1;
      if (axi_bvalid === 1'b1) begin
        fail($sformatf("cycle %0d axi_bvalid before both AW and W were taken (addr %h)", cycle, address));
      end
      axi_tick();
      if (axi_abort) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
        return;
      end
      if (aw_now) begin
        aw_done = 1;
        axi_awvalid = 1'b0;
      end
      if (w_now) begin
        w_done = 1;
        axi_wvalid = 1'b0;
      end
      if (order == 1 && aw_done && !w_done) begin
        axi_wvalid = 1'b1;
      end
      if (order == 2 && w_done && !aw_done) begin
        axi_awvalid = 1'b1;
      end
      waited++;
      if (waited > 300) begin
        fail($sformatf("cycle %0d AXI write to %h: AW/W not taken in 300 cycles", cycle, address));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
    end
    axi_bready = 1'b1;
    waited = 0;
    while (axi_bvalid !== 1'b1) begin
      axi_tick();
      if (axi_abort) begin
        axi_bready = 1'b0;
        return;
      end
      waited++;
      if (waited > 300) begin
        fail($sformatf("cycle %0d AXI write to %h: no write response", cycle, address));
        axi_bready = 1'b0;
        return;
      end
    end
    response = axi_bresp;
    axi_tick();
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    bit ar_now;
    data = 'x;
    response = 2'bxx;
    axi_tick();
    if (axi_abort) begin
      return;
    end
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = random.chance(50);
    waited = 0;
    forever begin
      ar_now = axi_arready === 1'b1;
      if (axi_rvalid === 1'b1) begin
        fail($sformatf("cycle %0d axi_rvalid before the read address was taken (addr %h)", cycle, address));
      end
      axi_tick();
      if (axi_abort) begin
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
        return;
      end
      if (ar_now) begin
        axi_arvalid = 1'b0;
        break;
      end
      waited++;
      if (waited > 300) begin
        fail($sformatf("cycle %0d AXI read of %h: AR not taken in 300 cycles", cycle, address));
        axi_arvalid = 1'b0;
        return;
      end
    end
    axi_rready = 1'b1;
    waited = 0;
    while (axi_rvalid !== 1'b1) begin
      axi_tick();
      if (axi_abort) begin
        axi_rready = 1'b0;
        return;
      end
      waited++;
      if (waited > 300) begin
        fail($sformatf("cycle %0d AXI read of %h: no read data", cycle, address));
        axi_rready = 1'b0;
        return;
      end
    end
    data = axi_rdata;
    response = axi_rresp;
    axi_tick();
    axi_rready = 1'b0;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data, logic [1:0] expected = OKAY,
                           logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== expected) begin
      fail($sformatf("cycle %0d AXI write %h <= %h strobe %h: bresp %b, expected %b", cycle, address, data, strobe,
                     response, expected));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected) begin
      fail($sformatf("cycle %0d AXI read %h: rresp %b, expected %b", cycle, address, response, expected));
    end
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("cycle %0d AXI read %h (%s): %h under mask %h, expected %h", cycle, address, what, data, mask,
                     expected & mask));
    end
  endtask

  task automatic set_ctrl(bit ecc_on, bit crc_on);
    reg_write(REG_CTRL, {30'd0, crc_on, ecc_on});
    m.ecc_on = ecc_on;
    m.crc_on = crc_on;
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // TAP master: TMS and TDI change on the falling edge, TDO is taken on the rising edge

  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    logic ignored;
    repeat (5) tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_shift(bit instruction, int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic ignored;
    logic bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, ignored);
    if (instruction) begin
      tap_step(1'b1, 1'b0, ignored);
    end
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < length; i++) begin
      if (tap_abort) begin
        return;
      end
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_expect_idcode(string when);
    logic [63:0] data_out;
    tap_shift(0, 32, 64'd0, data_out);
    if (data_out[31:0] !== EXPECTED_IDCODE) begin
      fail($sformatf("cycle %0d TAP %s: IDCODE DR read %h, expected %h", cycle, when, data_out[31:0],
                     EXPECTED_IDCODE));
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // resets

  task automatic core_reset(int length = 16, int release_phase = -1);
    longint asserted;
    @(posedge clk);
    rst_n <= 1'b0;
    asserted = cycle;
    wait_cycles(RESET_LAG);
    m.core_reset(cycle);
    wait_cycles(length - RESET_LAG - 1);
    if (release_phase >= 0) begin
      while (cycle % 2 != release_phase) begin
        @(posedge clk);
      end
    end
    @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic axi_reset(int length = 16);
    axi_abort = 1;
    @(posedge clk);
    rst_axi_n <= 1'b0;
    #(period_ns / 2.0);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    wait_cycles(length);
    rst_axi_n <= 1'b1;
    axi_abort = 0;
    m.ecc_on = 1;
    m.crc_on = 1;
  endtask

  task automatic tap_hard_reset(int tck_cycles = 2);
    @(negedge tck);
    trst_n = 1'b0;
    repeat (tck_cycles) @(negedge tck);
    trst_n = 1'b1;
  endtask

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      rst_low_cycles <= rst_low_cycles + 1;
    end else begin
      rst_low_cycles <= 0;
    end
    if (rst_axi_n !== 1'b1) begin
      axi_rst_low_cycles <= axi_rst_low_cycles + 1;
    end else begin
      axi_rst_low_cycles <= 0;
    end
  end

  // outputs must be quiet from the fifth clk edge after rst_n falls
  localparam int QUIET_FROM = 4;

  assign reset_quiet = (rst_low_cycles >= QUIET_FROM);

  // from a random start nothing the engine sends means anything until its first reset has acted
  always @(posedge clk) begin
    if (reset_quiet) begin
      if (reset_acted !== 1'b1) begin
        $asserton;
      end
      reset_acted <= 1'b1;
    end
  end

  assign outputs_judged = reset_acted || reset_quiet;

  // host ports closed in core reset and until every channel reached step 3 of its flush handshake
  always @(posedge clk) begin
    if (rst_n === 1'b1 && rst_low_cycles > 0) begin
      flush_pending = 4'b1111;
      flush_acked = 4'b0000;
    end
    for (int n = 0; n < 4; n++) begin
      if (ch_flush_ack[n] === 1'b1) begin
        flush_acked[n] = 1'b1;
      end
      if (flush_acked[n] && ch_flush_req[n] === 1'b0) begin
        flush_pending[n] = 1'b0;
      end
    end
    if (rst_low_cycles >= QUIET_FROM) begin
      for (int n = 0; n < 4; n++) begin
        if (ch_flush_req[n] !== 1'b1) begin
          fail($sformatf("cycle %0d: ch%0d_flush_req %b while rst_n has been low %0d cycles", cycle, n, ch_flush_req[n],
                         rst_low_cycles), "flush_req in reset");
        end
      end
      if (host_req_ready === 1'b1 || host_rwd_ready === 1'b1 || host_birsp_ready === 1'b1) begin
        fail($sformatf("cycle %0d: host ready (req %b rwd %b birsp %b) while rst_n has been low %0d cycles", cycle,
                       host_req_ready, host_rwd_ready, host_birsp_ready, rst_low_cycles), "ready in reset");
      end
      if (host_drs_valid === 1'b1 || host_ndr_valid === 1'b1 || host_bisnp_valid === 1'b1) begin
        fail($sformatf("cycle %0d: S2M valid (drs %b ndr %b bisnp %b) while rst_n has been low %0d cycles", cycle,
                       host_drs_valid, host_ndr_valid, host_bisnp_valid, rst_low_cycles), "valid in reset");
      end
    end
    if (rst_n === 1'b1 && rst_low_cycles == 0 && flush_pending != 0) begin
      if (host_req_ready === 1'b1 || host_rwd_ready === 1'b1) begin
        fail($sformatf("cycle %0d: host ready (req %b rwd %b) before the flush handshake finished on channels %b",
                       cycle, host_req_ready, host_rwd_ready, flush_pending), "ready before flush");
      end
    end
  end

  // AXI ports closed while the AXI domain is in reset, seen where the master samples them
  always @(posedge axi_clk) begin
    #(period_ns * 1.5);
    if (axi_rst_low_cycles >= QUIET_FROM + 2) begin
      if (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1 || axi_bvalid === 1'b1 ||
          axi_rvalid === 1'b1) begin
        fail($sformatf("cycle %0d: AXI ready/valid (aw %b w %b ar %b b %b r %b) while rst_axi_n has been low %0d cycles",
                       cycle, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_rst_low_cycles), "axi ready in reset");
      end
    end
  end

  // no unknown control output once its reset has acted
  always @(posedge clk) begin
    if (x_check_core) begin
      if ($isunknown({host_req_ready, host_rwd_ready, host_drs_valid, host_ndr_valid, host_bisnp_valid,
                      host_birsp_ready, bist_done, bist_fail, axi_clk})) begin
        fail($sformatf("cycle %0d: unknown host control output (req_ready %b rwd_ready %b drs %b ndr %b bisnp %b birsp_ready %b bist %b%b axi_clk %b)",
                       cycle, host_req_ready, host_rwd_ready, host_drs_valid, host_ndr_valid, host_bisnp_valid,
                       host_birsp_ready, bist_done, bist_fail, axi_clk), "x host");
      end
      for (int n = 0; n < 4; n++) begin
        if ($isunknown({ch_cmd_valid[n], ch_wr_valid[n], ch_flush_req[n]})) begin
          fail($sformatf("cycle %0d: unknown ch%0d control output (cmd_valid %b wr_valid %b flush_req %b)", cycle, n,
                         ch_cmd_valid[n], ch_wr_valid[n], ch_flush_req[n]), "x channel");
        end
      end
    end
    if (x_check_axi && $isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid})) begin
      fail($sformatf("cycle %0d: unknown AXI control output (aw %b w %b b %b ar %b r %b)", cycle, axi_awready,
                     axi_wready, axi_bvalid, axi_arready, axi_rvalid), "x axi");
    end
    if (x_check_tap && $isunknown(tdo)) begin
      fail($sformatf("cycle %0d: tdo unknown after the TAP reset", cycle), "x tdo");
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run %s still going at cycle %0d", test_name, cycle));
      finish_run();
    end
    if (m != null && m.outstanding() > 0 && cycle - m.last_progress > 5000 && rst_n === 1'b1) begin
      fail($sformatf("watchdog: no answer for 5000 cycles at cycle %0d with %0d requests outstanding", cycle,
                     m.outstanding()));
      finish_run();
    end
  end

  // BIRsp for every BISnp, when the run asks for it, sometimes behind a write-back of the line
  always @(posedge clk) begin
    if (m != null && auto_birsp && m.bisnp_seen.size() > 0) begin
      bisnp_event event_record;
      event_record = m.bisnp_seen.pop_front();
      fork
        begin
          automatic bisnp_event snoop = event_record;
          automatic birsp_request response;
          automatic host_request writeback;
          if (random.chance(auto_writeback_percent)) begin
            writeback = push_write(snoop.address, random.line(), random.chance(50) ? ALL_BYTES : partial_enables());
            wait_accepted(writeback);
          end
          wait_cycles(1 + random.below(birsp_delay_max));
          response = new();
          response.id = snoop.id;
          response.opcode = 2'(random.below(4));
          m.birsp_queue.push_back(response);
        end
      join_none
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // traffic generators

  int read_order[4];
  int write_order[4];
  int read_count;
  int write_count;
  bit traffic_on;
  int traffic_kind;
  int traffic_pool;
  int read_percent;
  int write_percent;
  int flush_percent;
  int full_write_percent;
  int poison_percent;
  int hot_percent;
  logic [45:0] hot_lines[16];

  localparam int TRAFFIC_ROTATE = 0;
  localparam int TRAFFIC_GROUPS = 1;
  localparam int TRAFFIC_RANDOM_BITS = 2;
  localparam int TRAFFIC_MIXED = 3;

  function automatic int next_slice(bit write);
    int index;
    index = write ? write_count : read_count;
    if (traffic_kind == TRAFFIC_RANDOM_BITS) begin
      return random.below(4);
    end
    if (traffic_kind == TRAFFIC_GROUPS && index % 4 == 0) begin
      for (int i = 0; i < 4; i++) begin
        if (write) begin
          write_order[i] = i;
        end else begin
          read_order[i] = i;
        end
      end
      for (int i = 3; i > 0; i--) begin
        int j;
        int swap;
        j = random.below(i + 1);
        if (write) begin
          swap = write_order[i];
          write_order[i] = write_order[j];
          write_order[j] = swap;
        end else begin
          swap = read_order[i];
          read_order[i] = read_order[j];
          read_order[j] = swap;
        end
      end
    end
    return write ? write_order[index % 4] : read_order[index % 4];
  endfunction

  function automatic logic [45:0] traffic_address(int slice);
    if (hot_percent > 0 && random.chance(hot_percent)) begin
      return hot_lines[random.below(16)];
    end
    return pool_address(slice, traffic_pool);
  endfunction

  always @(posedge clk) begin
    if (traffic_on && m != null) begin
      if (traffic_kind == TRAFFIC_MIXED) begin
        if (m.req_queue.size() < 2 && random.chance(read_percent + flush_percent)) begin
          if (random.below(read_percent + flush_percent) < flush_percent) begin
            void'(push_flush(traffic_address(random.below(4))));
          end else begin
            void'(push_read(traffic_address(random.below(4))));
          end
        end
        if (m.rwd_queue.size() < 2 && random.chance(write_percent)) begin
          void'(push_write(traffic_address(random.below(4)), random.line(),
                           random.chance(full_write_percent) ? ALL_BYTES : partial_enables(),
                           random.chance(poison_percent)));
        end
      end else begin
        while (m.req_queue.size() < 2) begin
          void'(push_read(pool_address(next_slice(0), traffic_pool)));
          read_count++;
        end
        while (m.rwd_queue.size() < 2) begin
          void'(push_write(pool_address(next_slice(1), traffic_pool), random.line(), partial_enables()));
          write_count++;
        end
      end
    end
  end

  task automatic set_rotation(int r0, int r1, int r2, int r3, int w0, int w1, int w2, int w3);
    read_order[0] = r0;
    read_order[1] = r1;
    read_order[2] = r2;
    read_order[3] = r3;
    write_order[0] = w0;
    write_order[1] = w1;
    write_order[2] = w2;
    write_order[3] = w3;
    read_count = 0;
    write_count = 0;
  endtask

  // cycles in a measured window in which a waiting request was not taken, with the slice it was for
  bit measuring;
  int req_stalls;
  int rwd_stalls;
  int req_stalls_by_slice[4];
  int rwd_stalls_by_slice[4];
  int most_reads_out[4];
  int most_updates_out[4];

  always @(posedge clk) begin
    if (measuring) begin
      int reads_out[4];
      int updates_out[4];
      for (int n = 0; n < 4; n++) begin
        reads_out[n] = 0;
        updates_out[n] = 0;
      end
      foreach (m.reads[tag]) begin
        reads_out[m.reads[tag].address[1:0]]++;
      end
      foreach (m.updates[tag]) begin
        updates_out[m.updates[tag].address[1:0]]++;
      end
      for (int n = 0; n < 4; n++) begin
        if (reads_out[n] > most_reads_out[n]) most_reads_out[n] = reads_out[n];
        if (updates_out[n] > most_updates_out[n]) most_updates_out[n] = updates_out[n];
      end
      if (host_req_valid && host_req_ready !== 1'b1) begin
        req_stalls++;
        req_stalls_by_slice[host_req_addr[1:0]]++;
      end
      if (host_rwd_valid && host_rwd_ready !== 1'b1) begin
        rwd_stalls++;
        rwd_stalls_by_slice[host_rwd_addr[1:0]]++;
      end
    end
  end

  // AXI4-Lite port trace for diagnosis (+trace_axi)
  always @(posedge axi_clk) begin
    #(period_ns * 1.5);
    if ($test$plusargs("trace_axi")) begin
      $display("AXI cycle %0d rst_axi_n %b aw %b/%b %h w %b/%b %h b %b/%b %b ar %b/%b %h r %b/%b %h %b", cycle, rst_axi_n,
               axi_awvalid, axi_awready, axi_awaddr, axi_wvalid, axi_wready, axi_wdata, axi_bvalid, axi_bready, axi_bresp,
               axi_arvalid, axi_arready, axi_araddr, axi_rvalid, axi_rready, axi_rdata, axi_rresp);
    end
  end

  // full-rate window: lines accepted per 1,000 cycles in the weaker direction
  task automatic measure_rate(string figure, int warmup, int window, output int rate);
    int reads_start;
    int writes_start;
    int reads_window;
    int writes_window;
    wait_cycles(warmup);
    reads_start = m.reads_accepted;
    writes_start = m.writes_accepted;
    req_stalls = 0;
    rwd_stalls = 0;
    for (int n = 0; n < 4; n++) begin
      req_stalls_by_slice[n] = 0;
      rwd_stalls_by_slice[n] = 0;
      most_reads_out[n] = 0;
      most_updates_out[n] = 0;
    end
    measuring = 1;
    $display("FIGURE %s_window_start_ns %0d", figure, longint'($realtime));
    wait_cycles(window);
    reads_window = m.reads_accepted - reads_start;
    writes_window = m.writes_accepted - writes_start;
    measuring = 0;
    $display("NOTE %s: host_req_ready low in %0d cycles with a request waiting (slices %0d %0d %0d %0d), host_rwd_ready in %0d (slices %0d %0d %0d %0d)",
             figure, req_stalls, req_stalls_by_slice[0], req_stalls_by_slice[1], req_stalls_by_slice[2],
             req_stalls_by_slice[3], rwd_stalls, rwd_stalls_by_slice[0], rwd_stalls_by_slice[1],
             rwd_stalls_by_slice[2], rwd_stalls_by_slice[3]);
    $display("NOTE %s: most MemRd outstanding per slice %0d %0d %0d %0d, most MemWr %0d %0d %0d %0d", figure,
             most_reads_out[0], most_reads_out[1], most_reads_out[2], most_reads_out[3], most_updates_out[0],
             most_updates_out[1], most_updates_out[2], most_updates_out[3]);
    $display("FIGURE %s_window_end_ns %0d", figure, longint'($realtime));
    rate = ((reads_window < writes_window) ? reads_window : writes_window) * 1000 / window;
    $display("NOTE %s: %0d reads and %0d writes accepted in %0d cycles", figure, reads_window, writes_window,
             window);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // end of a run

  // once traffic stops the channel holds the last version of every line
  function automatic void check_channel_holds_last(string when);
    line_view_t view;
    int missing;
    int count;
    bit [1:0] allowed;
    missing = 0;
    foreach (m.lines[address]) begin
      line_record record;
      record = m.lines[address];
      count = record.writes.size();
      if (count != 0) begin
        view = view_line(m.channel_line(address), 1, 1);
        allowed = record.poison_after(count);
        if (((view.data ^ record.data_after(count)) & record.known_bits(count)) != 0 || !allowed[view.poison]) begin
          missing++;
          if (missing <= 5) begin
            fail($sformatf("cycle %0d %s: line %h in the channel is not the line after its %0d writes (poison %b, allowed %b)",
                           cycle, when, address, count, view.poison, allowed));
          end
        end
      end
    end
  endfunction

  function automatic void end_checks();
    for (int n = 0; n < 4; n++) begin
      if (m.memory[n].pending_commands != 0 || m.memory[n].pending_beats != 0) begin
        fail($sformatf("end of run: ch%0d has %0d write commands and %0d write beats without their partners", n,
                       m.memory[n].pending_commands, m.memory[n].pending_beats));
      end
    end
    if (m.outstanding() != 0) begin
      fail($sformatf("end of run: %0d reads and %0d writes or flushes never answered", m.reads.size(),
                     m.updates.size()));
    end
  endfunction

  task automatic finish_run();
    $display("NOTE run %s: %0d reads, %0d writes, %0d flushes answered; %0d checks; %0d cycles", test_name,
             m.reads_done, m.writes_done, m.flushes_done, checks, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in run %s", failures, test_name);
      $error("run %s failed", test_name);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // model self-test at time 0: CRC-32C check value, SEC-DED on every position

  function automatic void model_self_test();
    logic [575:0] line;
    logic [287:0] beat;
    logic [277:0] payload;
    line_view_t view;
    bit ce;
    bit ue;
    bit [31:0] value;
    int bad;
    value = crc32c_string("123456789");
    if (value != 32'hE306_9283) begin
      fail($sformatf("model: crc32c(\"123456789\") = %h, expected e3069283", value));
    end
    bad = 0;
    line = encode_line(initial_data(46'h123), 1'b0);
    view = view_line(line, 1, 1);
    if (view.bad || view.ce != 0 || view.data != initial_data(46'h123)) begin
      fail("model: a clean encoded line does not decode clean");
    end
    for (int position = 0; position < 288; position++) begin
      beat = line[287:0];
      beat[position] = ~beat[position];
      decode_beat(beat, 1, payload, ce, ue);
      if (!ce || ue || payload != line[277:0]) begin
        bad++;
      end
      beat[(position + 1 + (position * 7) % 286) % 288] = ~beat[(position + 1 + (position * 7) % 286) % 288];
      decode_beat(beat, 1, payload, ce, ue);
      if (ce || !ue) begin
        bad++;
      end
    end
    if (bad != 0) begin
      fail($sformatf("model: SEC-DED self-test failed at %0d positions", bad));
    end
    line = encode_line_crc(initial_data(46'h55), 1'b0, crc32c_line(initial_data(46'h55)) ^ 32'd1);
    view = view_line(line, 1, 1);
    if (!view.crc_bad || !view.bad) begin
      fail("model: a CRC mismatch is not seen");
    end
    $display("NOTE model self-test: crc32c(\"123456789\") = %h, SEC-DED over 288 single and 288 double flips",
             value);
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // runs

  task automatic start_up();
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    trst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_mode = 1'b0;
    bist_start = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = '0;
    axi_araddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    drs_stall = 1'b0;
    ndr_stall = 1'b0;
    bisnp_stall = 1'b0;
    host_abort = 1'b0;
    drs_capture = 1'b0;
    beat_gaps = 1'b0;
    for (int n = 0; n < 4; n++) begin
      cmd_stall[n] = 1'b0;
      wr_stall[n] = 1'b0;
      rd_hold[n] = 1'b0;
    end
    tck_run = 1;
    wait_cycles(5);
    x_check_tap = 1;
    wait_cycles(35);
    trst_n = 1'b1;
    rst_axi_n = 1'b1;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_host_ready();
    x_check_core = 1;
    wait_cycles(20);
    x_check_axi = 1;
    tap_reset();
  endtask

  task automatic run_workload();
    int rate;
    traffic_pool = 4096;
    traffic_kind = TRAFFIC_ROTATE;
    set_rotation(0, 1, 2, 3, 0, 1, 2, 3);
    traffic_on = 1;
    measure_rate("workload", 400, 2000, rate);
    traffic_on = 0;
    $display("FIGURE host_lines_per_kcycle %0d", rate);
    if (rate < 1000) begin
      fail($sformatf("workload: %0d lines per 1,000 cycles in the weaker direction, the specification's figure is 1,000",
                     rate));
    end
    wait_quiet();
  endtask

  task automatic run_rotation();
    int rate;
    traffic_pool = 2048;
    traffic_kind = TRAFFIC_ROTATE;
    set_rotation(0, 2, 3, 1, 0, 2, 1, 3);
    traffic_on = 1;
    measure_rate("rotation", 300, 1200, rate);
    $display("FIGURE rotation_lines_per_kcycle %0d", rate);
    if (rate < 1000) begin
      fail($sformatf("rotation reads 0,2,3,1 writes 0,2,1,3: %0d lines per 1,000 cycles, expected 1,000", rate));
    end
    traffic_kind = TRAFFIC_GROUPS;
    read_count = 0;
    write_count = 0;
    measure_rate("groups", 300, 1200, rate);
    $display("FIGURE random_order_lines_per_kcycle %0d", rate);
    if (rate < 1000) begin
      fail($sformatf("random slice order in each group of four: %0d lines per 1,000 cycles, expected 1,000", rate));
    end
    traffic_kind = TRAFFIC_RANDOM_BITS;
    measure_rate("random_bits", 300, 1000, rate);
    $display("FIGURE random_slice_lines_per_kcycle %0d", rate);
    traffic_on = 0;
    wait_quiet();
  endtask

  task automatic run_stalls();
    for (int i = 0; i < 16; i++) begin
      hot_lines[i] = {44'h100 + 44'(i / 4), 2'(i % 4)};
    end
    traffic_kind = TRAFFIC_MIXED;
    traffic_pool = 512;
    read_percent = 70;
    write_percent = 70;
    flush_percent = 8;
    full_write_percent = 25;
    poison_percent = 10;
    hot_percent = 30;
    beat_gaps = 1;
    auto_birsp = 1;
    auto_writeback_percent = 50;
    birsp_delay_max = 60;
    traffic_on = 1;
    fork
      begin
        for (int i = 0; i < 12; i++) begin
          logic [45:0] address;
          wait_cycles(150 + random.below(100));
          address = random.chance(50) ? hot_lines[random.below(16)] : pool_address(random.below(4), 512);
          reg_write(REG_SNP_ADDR_LO, address[31:0]);
          reg_write(REG_SNP_ADDR_HI, {18'd0, address[45:32]});
          reg_write(REG_SNP_POST, {30'd0, random.chance(50) ? 1'b1 : 1'b0, random.chance(50) ? 1'b1 : 1'b0});
        end
      end
      begin
        for (int step = 0; step < 3600; step++) begin
          bit window;
          @(posedge clk);
          window = (step % 500) >= 400 && (step % 500) < 448;
          for (int n = 0; n < 4; n++) begin
            cmd_stall[n] <= window || random.chance(15);
            wr_stall[n] <= window || random.chance(25);
          end
          drs_stall <= (step % 700 >= 600) || random.chance(30);
          ndr_stall <= (step % 900 >= 820) || random.chance(30);
          bisnp_stall <= random.chance(40);
        end
      end
    join
    traffic_on = 0;
    for (int n = 0; n < 4; n++) begin
      cmd_stall[n] <= 1'b0;
      wr_stall[n] <= 1'b0;
    end
    drs_stall <= 1'b0;
    ndr_stall <= 1'b0;
    bisnp_stall <= 1'b0;
    wait_quiet();
    wait_cycles(300);
    wait_quiet();
    reg_expect(REG_STATUS, 32'h0000_01F0, 32'h0, "no snoop outstanding after the stall run");

    // then one slice with every buffer line in use, from an empty buffer
    core_reset(16);
    wait_host_ready();
    buffer_full_case(seed % 4);
  endtask

  // a slice holds retirement while more than this many of its lines are busy with no entry on them
  localparam int HOLD_ABOVE = 38;

  // write beats taken on each channel, counted where the channel model takes them
  int wr_beats_taken[4];

  always @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (ch_wr_valid[n] === 1'b1 && ch_wr_ready[n] === 1'b1) begin
        wr_beats_taken[n] <= wr_beats_taken[n] + 1;
      end
    end
  end

  // One line's write-back through a held channel write port: the port is ready for exactly two cycles. The
  // stall is changed between clock edges, so the channel model samples it at two edges and no more.
  task automatic let_one_writeback(int slice);
    int beats_before;

    @(negedge clk);
    beats_before = wr_beats_taken[slice];
    wr_stall[slice] = 1'b0;
    repeat (2) @(negedge clk);
    wr_stall[slice] = 1'b1;
    repeat (3) @(negedge clk);
    if (wr_beats_taken[slice] - beats_before != 2) begin
      fail($sformatf("cycle %0d: ch%0d_wr took %0d beats while ready for two cycles, expected 2 (one write-back)", cycle,
                     slice, wr_beats_taken[slice] - beats_before));
    end
  endtask

  // Every merge-buffer line of one slice in use. With the channel's write port held, full writes to new lines
  // leave lines that are dirty with no entry on them until the slice holds retirement. Snoops on dirty lines
  // fill the read lane and writes that wait to retire fill the write lane. One write-back at a time is then
  // let through until the hold ends: both lanes retire into the hold's margin, and the requests waiting at
  // the host ports take the last free lines. Lines are allocated as the slice document describes, so the
  // lines without an entry cover both never-used lines and evicted clean ones.
  task automatic buffer_full_case(int slice);
    logic [45:0] address;
    logic [45:0] touched[$];
    logic [45:0] snooped[$];
    host_request writes[$];
    host_request late[$];
    bisnp_event snoop;
    bisnp_event snoops[$];
    birsp_request response;
    logic [31:0] value;
    int done_before;
    int done_now;
    int dirty_lines;
    int first_batch;
    int released;
    int late_taken;
    int waited;

    auto_birsp = 0;
    dirty_lines = HOLD_ABOVE + 1 + WR_ENTRIES;
    first_batch = BUFFER_LINES - 2 * RD_ENTRIES;
    snoop_done_count(done_before, value);

    // lines used once and written back, so that no line is left unused after the snoops and the dirty lines
    for (int i = 0; i < RD_ENTRIES; i++) begin
      address = fresh_address(slice);
      touched.push_back(address);
      writes.push_back(push_write(address, random.line(), ALL_BYTES));
    end
    foreach (writes[i]) begin
      wait_done(writes[i], 1000);
    end
    foreach (touched[i]) begin
      waited = 0;
      while (m.lines[touched[i]].written.size() == 0 && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      if (m.lines[touched[i]].written.size() == 0) begin
        fail($sformatf("cycle %0d: full MemWr of line %h not written to ch%0d within 1000 cycles", cycle, touched[i],
                       slice));
      end
    end
    @(posedge clk);
    wr_stall[slice] <= 1'b1;

    // a snoop without flush in every read-lane entry, each on a line of its own
    for (int i = 0; i < RD_ENTRIES; i++) begin
      address = fresh_address(slice);
      snooped.push_back(address);
      touched.push_back(address);
      post_snoop(address, BISNP_DATA, 0);
      next_bisnp(address, snoop);
      snoops.push_back(snoop);
    end

    // Dirty lines with no entry. The first batch is written before the snooped lines, so that the write-backs
    // waiting at the held port are of lines without entries. Every MemWr is answered, since completions go on
    // while retirement is held.
    writes.delete();
    for (int i = 0; i < first_batch; i++) begin
      address = fresh_address(slice);
      touched.push_back(address);
      writes.push_back(push_write(address, random.line(), ALL_BYTES));
    end
    foreach (writes[i]) begin
      wait_done(writes[i], 1000);
    end
    foreach (snooped[i]) begin
      writes.push_back(push_write(snooped[i], random.line(), ALL_BYTES));
    end
    for (int i = first_batch; i < dirty_lines; i++) begin
      address = fresh_address(slice);
      touched.push_back(address);
      writes.push_back(push_write(address, random.line(), ALL_BYTES));
    end
    foreach (writes[i]) begin
      wait_done(writes[i], 1000);
    end

    // At most WR_ENTRIES of the written lines can still have an entry, so more than HOLD_ABOVE lines are dirty
    // with none: no snoop may complete, although each has had its BIRsp and its line's write is in the buffer
    foreach (snoops[i]) begin
      send_birsp(snoops[i].id, 2'(i), response);
    end
    snoop_count_stays(done_before, 300, $sformatf("%0d lines of slice %0d are dirty behind its held write port, at most %0d of them with an entry",
                                                  dirty_lines, slice, WR_ENTRIES));

    // requests to new lines, waiting at the host ports for credits
    for (int i = 0; i < 4; i++) begin
      address = fresh_address(slice);
      touched.push_back(address);
      late.push_back(push_read(address));
    end
    for (int i = 0; i < WR_ENTRIES + 4; i++) begin
      address = fresh_address(slice);
      touched.push_back(address);
      late.push_back(push_write(address, random.line(), ALL_BYTES));
    end
    wait_cycles(60);

    // Each write-back let through leaves one line clean. The hold must end once no more than HOLD_ABOVE lines
    // are busy with no entry; the count it goes by is two cycles old and each lane retires one entry a cycle at
    // most, so no more than three snoops can complete before it holds again.
    released = 0;
    for (int step = 1; step <= dirty_lines - HOLD_ABOVE && released == 0; step++) begin
      let_one_writeback(slice);
      wait_cycles(30);
      snoop_done_count(done_now, value);
      if (done_now != done_before) begin
        released = step;
      end
    end
    wait_cycles(100);
    snoop_done_count(done_now, value);
    late_taken = 0;
    foreach (late[i]) begin
      if (late[i].accepted >= 0) begin
        late_taken++;
      end
    end
    if (released == 0) begin
      fail($sformatf("cycle %0d: slice %0d still holds its snoops after %0d write-backs out of %0d dirty lines", cycle,
                     slice, dirty_lines - HOLD_ABOVE, dirty_lines));
    end else if (done_now - done_before > 3) begin
      fail($sformatf("cycle %0d: %0d snoops of slice %0d completed after a single write-back ended its hold, at most 3 expected",
                     cycle, done_now - done_before, slice));
    end
    note($sformatf("buffer-full case, slice %0d: hold ended by write-back %0d, %0d snoops completed then, %0d of %0d late requests accepted",
                   slice, released, done_now - done_before, late_taken, late.size()));

    // everything drains once the write port is free, and every line reads back as the model expects
    @(posedge clk);
    wr_stall[slice] <= 1'b0;
    wait_quiet(4000);
    wait_snoop_count(done_before + RD_ENTRIES, value);
    foreach (touched[i]) begin
      void'(push_read(touched[i]));
    end
    wait_quiet(4000);
  endtask

  task automatic run_buffer_full();
    for (int s = 0; s < 4; s++) begin
      buffer_full_case(s);
    end
  endtask

  // channel line with the given bits of one beat flipped
  function automatic logic [575:0] flipped_line(logic [45:0] address, int beat, int first, int second = -1);
    logic [575:0] line;
    line = m.channel_line(address);
    line[288*beat+first] = ~line[288*beat+first];
    if (second >= 0) begin
      line[288*beat+second] = ~line[288*beat+second];
    end
    return line;
  endfunction

  task automatic inject(logic [45:0] address, logic [575:0] line);
    m.memory[address[1:0]].store(address[45:2], line);
    m.expect_fill_events(address);
  endtask

  task automatic check_error_counters(string when);
    logic [31:0] value;
    int low;
    int high;
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        reg_read(REG_ERRCNT + 16'(16 * s + 4 * k), value);
        case (k)
          0: begin
            low = m.expected_ce[s];
            high = m.expected_ce[s];
          end
          1: begin
            low = m.expected_ue[s];
            high = m.expected_ue[s];
          end
          2: begin
            low = m.expected_crc_low[s];
            high = m.expected_crc_high[s];
          end
          default: begin
            low = m.expected_poison_low[s];
            high = m.expected_poison_high[s];
          end
        endcase
        if (low > 65535) low = 65535;
        if (high > 65535) high = 65535;
        if (value[15:0] < low || value[15:0] > high || $isunknown(value)) begin
          fail($sformatf("cycle %0d %s: ERRCNT slice %0d %s = %0d, expected %0d..%0d", cycle, when, s,
                         k == 0 ? "CE" : k == 1 ? "UE" : k == 2 ? "CRC" : "POISON", value[15:0], low, high));
        end
      end
    end
  endtask

  task automatic clear_error_counters();
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        reg_write(REG_ERRCNT + 16'(16 * s + 4 * k), 32'd0);
      end
      m.expected_ce[s] = 0;
      m.expected_ue[s] = 0;
      m.expected_crc_low[s] = 0;
      m.expected_crc_high[s] = 0;
      m.expected_poison_low[s] = 0;
      m.expected_poison_high[s] = 0;
    end
  endtask

  // Lines whose addresses differ from a buffered line in one bit, in each quarter of the line address. The
  // buffered lines are the first written after reset, and every read must tell the written line from its
  // neighbours while the buffer holds it. The write port is not stalled here, because the channel model
  // returns no read commanded after a write whose beats are still missing.
  task automatic lookup_aliases();
    logic [45:0] lines[$];
    logic [45:0] address;
    host_request writes[$];
    host_request reads[$];

    for (int i = 0; i < 8; i++) begin
      for (int s = 0; s < 4; s++) begin
        address = {44'h5_5000_0000 + 44'(i), 2'(s)};
        lines.push_back(address);
        writes.push_back(push_write(address, random.line(), (i % 2) ? ALL_BYTES : partial_enables()));
      end
    end
    foreach (writes[i]) begin
      wait_done(writes[i], 1000);
    end
    foreach (lines[i]) begin
      reads.push_back(push_read(lines[i]));
      for (int position = 5; position < LINE_ADDR_W; position += 11) begin
        reads.push_back(push_read(lines[i] ^ (46'd1 << (position + 2))));
      end
    end
    foreach (reads[i]) begin
      wait_done(reads[i], 3000);
    end
    wait_quiet();
  endtask

  task automatic run_errors();
    logic [45:0] address;
    logic [575:0] line;
    host_request request;
    host_request requests[$];
    logic [45:0] addresses[$];

    lookup_aliases();

    // single and double flips on every bit of both beats
    for (int beat = 0; beat < 2; beat++) begin
      for (int position = 0; position < 288; position++) begin
        address = fresh_address((position + beat) % 4);
        inject(address, flipped_line(address, beat, position));
        void'(push_read(address));
        address = fresh_address((position + beat + 1) % 4);
        inject(address, flipped_line(address, beat, position, (position + 1 + (position * 7) % 286) % 288));
        void'(push_read(address));
      end
    end

    // CRC mismatch and stored poison
    for (int i = 0; i < 8; i++) begin
      address = fresh_address(i % 4);
      inject(address, encode_line_crc(initial_data(address), 1'b0, crc32c_line(initial_data(address)) ^ (32'd1 << i)));
      void'(push_read(address));
      address = fresh_address(i % 4);
      inject(address, encode_line(initial_data(address), 1'b1));
      void'(push_read(address));
    end
    wait_quiet();
    check_error_counters("after single, double, CRC and poison injection");

    // a bad fill under a partial write: the write-back and later reads carry poison until a full write
    for (int i = 0; i < 8; i++) begin
      address = fresh_address(i % 4);
      case (i % 4)
        0: inject(address, flipped_line(address, i / 4, 3 + i, 100 + i));
        1: inject(address, encode_line_crc(initial_data(address), 1'b0, ~crc32c_line(initial_data(address))));
        2: inject(address, encode_line(initial_data(address), 1'b1));
        default: inject(address, flipped_line(address, 1, 260 + i, 10));
      endcase
      addresses.push_back(address);
      void'(push_write(address, random.line(), 64'h0000_0000_0000_00FF << (8 * i)));
      void'(push_read(address));
    end
    wait_quiet();
    foreach (addresses[i]) begin
      requests.push_back(push_flush(addresses[i]));
    end
    wait_quiet();
    foreach (addresses[i]) begin
      if (m.lines[addresses[i]].written.size() == 0) begin
        fail($sformatf("cycle %0d: flush of line %h with a bad fill under a partial write wrote nothing back",
                       cycle, addresses[i]));
      end
      line = m.channel_line(addresses[i]);
      if (line[288+266] !== 1'b1) begin
        fail($sformatf("cycle %0d: write-back of line %h after a bad fill under a partial write has poison %b",
                       cycle, addresses[i], line[288+266]));
      end
      // the written-back line may be read from the channel again, with its stored poison
      m.expected_poison_high[addresses[i][1:0]]++;
      request = push_read(addresses[i]);
    end
    wait_quiet();
    foreach (addresses[i]) begin
      void'(push_write(addresses[i], random.line(), ALL_BYTES, 1'b0));
      request = push_read(addresses[i]);
    end
    wait_quiet();
    foreach (addresses[i]) begin
      void'(push_flush(addresses[i]));
    end
    wait_quiet();
    check_error_counters("after bad fills under partial writes");

    // checks off: ecc_check=0, crc_check=0, then each alone
    set_ctrl(0, 0);
    for (int i = 0; i < 8; i++) begin
      address = fresh_address(i % 4);
      inject(address, flipped_line(address, i % 2, 17 * i));
      void'(push_read(address));
      address = fresh_address(i % 4);
      inject(address, encode_line_crc(initial_data(address), 1'b0, 32'h0));
      void'(push_read(address));
    end
    wait_quiet();
    set_ctrl(0, 1);
    for (int i = 0; i < 8; i++) begin
      address = fresh_address(i % 4);
      inject(address, flipped_line(address, i % 2, 31 * i + 1));
      void'(push_read(address));
    end
    wait_quiet();
    set_ctrl(1, 0);
    for (int i = 0; i < 8; i++) begin
      address = fresh_address(i % 4);
      inject(address, encode_line_crc(initial_data(address), 1'b0, 32'h1234_5678));
      void'(push_read(address));
      address = fresh_address(i % 4);
      inject(address, flipped_line(address, i % 2, 40 + i, 200 + i));
      void'(push_read(address));
    end
    wait_quiet();
    set_ctrl(1, 1);
    check_error_counters("with the checks switched off and on");

    // a write clears one counter
    reg_write(REG_ERRCNT + 16'h14, 32'd0);
    m.expected_ue[1] = 0;
    check_error_counters("after clearing UE of slice 1");
  endtask

  // snoops posted through AXI4-Lite
  task automatic post_snoop(logic [45:0] address, bit opcode, bit flush, logic [1:0] expected = OKAY);
    reg_write(REG_SNP_ADDR_LO, address[31:0]);
    reg_write(REG_SNP_ADDR_HI, {18'd0, address[45:32]});
    reg_write(REG_SNP_POST, {30'd0, flush, opcode}, expected);
  endtask

  task automatic expect_bisnp(logic [45:0] address, logic [3:0] id, bit opcode, output bisnp_event snoop);
    int waited;
    waited = 0;
    snoop = null;
    while (m.bisnp_seen.size() == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (m.bisnp_seen.size() == 0) begin
      fail($sformatf("cycle %0d: no BISnp for the snoop posted to line %h", cycle, address));
      return;
    end
    snoop = m.bisnp_seen.pop_front();
    if (snoop.address !== address || snoop.id !== id || snoop.opcode !== opcode) begin
      fail($sformatf("cycle %0d host_bisnp: addr %h id %0d opcode %b, expected addr %h id %0d opcode %b", cycle,
                     snoop.address, snoop.id, snoop.opcode, address, id, opcode));
    end
  endtask

  task automatic send_birsp(logic [3:0] id, logic [1:0] opcode, output birsp_request response);
    response = new();
    response.id = id;
    response.opcode = opcode;
    m.birsp_queue.push_back(response);
    while (response.accepted < 0) begin
      @(posedge clk);
    end
  endtask

  task automatic snoop_done_count(output int count, output logic [31:0] value);
    reg_read(REG_SNP_DONE, value);
    count = value[15:0];
  endtask

  task automatic wait_snoop_count(int target, output logic [31:0] value);
    int count;
    int polls;
    polls = 0;
    do begin
      snoop_done_count(count, value);
      polls++;
    end while (count != target && polls < 200);
    if (count != target) begin
      fail($sformatf("cycle %0d: SNP_DONE count %0d, expected %0d", cycle, count, target));
    end
  endtask

  // SNP_DONE must keep its count while something that the snoop waits for is held
  task automatic snoop_count_stays(int expected, int cycles_held, string what);
    int count;
    logic [31:0] value;
    longint end_cycle;
    end_cycle = cycle + cycles_held;
    while (cycle < end_cycle) begin
      wait_cycles(40);
      snoop_done_count(count, value);
      if (count != expected) begin
        fail($sformatf("cycle %0d: SNP_DONE count %0d, expected %0d while %s", cycle, count, expected, what));
        return;
      end
    end
  endtask

  // a snoop with flush whose line's write-back waits at the channel command port, with a second line's
  // write-back queued too and other lines allocated meanwhile
  task automatic snoop_writeback_queued(int slice);
    logic [45:0] line_a;
    logic [45:0] line_b;
    host_request request;
    host_request writeback_a;
    host_request writeback_b;
    host_request read_a;
    bisnp_event snoop;
    birsp_request response;
    logic [31:0] value;
    int count;
    int need;

    line_a = fresh_address(slice);
    line_b = fresh_address(slice);
    snoop_done_count(count, value);
    @(posedge clk);
    cmd_stall[slice] <= 1'b1;
    request = push_write(line_a, random.line(), ALL_BYTES);
    wait_done(request, 300);
    post_snoop(line_a, BISNP_DATA, 0);
    expect_bisnp(line_a, 4'd0, BISNP_DATA, snoop);
    writeback_a = push_write(line_a, random.line(), ALL_BYTES);
    wait_accepted(writeback_a, 300);
    send_birsp(4'd0, 2'd0, response);
    count++;
    wait_snoop_count(count, value);
    post_snoop(line_b, BISNP_INV, 1);
    expect_bisnp(line_b, 4'd0, BISNP_INV, snoop);
    writeback_b = push_write(line_b, random.line(), ALL_BYTES);
    wait_accepted(writeback_b, 300);
    send_birsp(4'd0, 2'd1, response);
    for (int i = 0; i < 24; i++) begin
      void'(push_write(fresh_address(slice), random.line(), ALL_BYTES));
    end
    wait_done(writeback_a, 300);
    read_a = push_read(line_a);
    snoop_count_stays(count, 300, $sformatf("ch%0d_cmd_ready is held low with the write-back of line %h (snoop with flush) queued", slice, line_b));
    @(posedge clk);
    cmd_stall[slice] <= 1'b0;
    count++;
    wait_snoop_count(count, value);
    need = m.lines[line_b].accepted_before(response.accepted);
    if (m.lines[line_b].written_by(cycle) < need) begin
      fail($sformatf("cycle %0d: snoop with flush of line %h completed before a channel write of its %0d writes",
                     cycle, line_b, need));
    end
    wait_done(read_a, 500);
    wait_quiet(3000);
  endtask

  // the host's write-back waits for a write-lane credit (NDR held) and BIRsp follows it in the next cycle;
  // 'writes_ahead' full writes to other lines go first, so one of the counts leaves the write-back alone
  // between the RwD port and its slice when its BIRsp is accepted
  task automatic snoop_writeback_credit(int slice, int writes_ahead = WR_ENTRIES);
    logic [45:0] line_a;
    host_request writeback;
    bisnp_event snoop;
    birsp_request response;
    logic [31:0] value;
    int count;
    int need;
    int waited;

    line_a = fresh_address(slice);
    snoop_done_count(count, value);
    @(posedge clk);
    wr_stall[slice] <= 1'b1;
    ndr_stall <= 1'b1;
    for (int i = 0; i < writes_ahead; i++) begin
      void'(push_write(fresh_address(slice), random.line(), ALL_BYTES));
    end
    post_snoop(line_a, BISNP_INV, 1);
    expect_bisnp(line_a, 4'd0, BISNP_INV, snoop);
    writeback = push_write(line_a, random.line(), ALL_BYTES);
    response = new();
    response.id = 4'd0;
    response.opcode = 2'd2;
    response.follows = writeback;
    m.birsp_queue.push_back(response);
    waited = 0;
    while (writeback.accepted < 0 && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    if (writeback.accepted < 0) begin
      note($sformatf("snoop write-back case: MemWr of line %h not accepted with NDR held; NDR released", line_a));
      ndr_stall <= 1'b0;
      wait_accepted(writeback, 500);
    end
    waited = 0;
    while (response.accepted < 0 && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    if (response.accepted < 0) begin
      fail($sformatf("cycle %0d: BIRsp after the write-back of line %h not accepted in 300 cycles", cycle, line_a));
    end else if (response.accepted != writeback.accepted + 1) begin
      note($sformatf("snoop write-back case: BIRsp accepted %0d cycles after the write-back",
                     response.accepted - writeback.accepted));
    end
    snoop_count_stays(count, 300, $sformatf("NDR and ch%0d writes are held with the write-back of line %h (snoop with flush) waiting", slice, line_a));
    @(posedge clk);
    ndr_stall <= 1'b0;
    snoop_count_stays(count, 200, $sformatf("ch%0d writes are held with the write-back of line %h (snoop with flush) merged",
                                            slice, line_a));
    @(posedge clk);
    wr_stall[slice] <= 1'b0;
    count++;
    wait_snoop_count(count, value);
    need = m.lines[line_a].accepted_before(response.accepted);
    if (m.lines[line_a].written_by(cycle) < need) begin
      fail($sformatf("cycle %0d: snoop with flush of line %h completed before a channel write of its %0d writes",
                     cycle, line_a, need));
    end
    wait_quiet(3000);
  endtask

  // a write, a snoop with flush, then the host's full write-back and BIRsp in consecutive cycles
  task automatic snoop_writeback_back_to_back(int slice);
    logic [45:0] line_a;
    host_request request;
    host_request writeback;
    bisnp_event snoop;
    birsp_request response;
    logic [31:0] value;
    longint now;
    int count;
    int need;
    int waited;

    line_a = fresh_address(slice);
    snoop_done_count(count, value);
    request = push_write(line_a, random.line(), ALL_BYTES);
    wait_done(request, 300);
    @(posedge clk);
    wr_stall[slice] <= 1'b1;
    post_snoop(line_a, BISNP_DATA, 1);
    expect_bisnp(line_a, 4'd0, BISNP_DATA, snoop);
    now = cycle;
    writeback = push_write(line_a, random.line(), ALL_BYTES, 0, now + 3);
    response = new();
    response.id = 4'd0;
    response.opcode = 2'd3;
    response.follows = writeback;
    m.birsp_queue.push_back(response);
    waited = 0;
    while (response.accepted < 0 && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    if (writeback.accepted < 0 || response.accepted != writeback.accepted + 1) begin
      note($sformatf("back-to-back snoop case: MemWr accepted at %0d, BIRsp at %0d", writeback.accepted,
                     response.accepted));
    end
    snoop_count_stays(count, 200, $sformatf("ch%0d writes are held after the back-to-back write-back of line %h and BIRsp",
                                            slice, line_a));
    @(posedge clk);
    wr_stall[slice] <= 1'b0;
    count++;
    wait_snoop_count(count, value);
    need = m.lines[line_a].accepted_before(response.accepted);
    if (m.lines[line_a].written_by(cycle) < need) begin
      fail($sformatf("cycle %0d: snoop with flush of line %h completed before a channel write of its %0d writes (write-back included)",
                     cycle, line_a, need));
    end
    wait_quiet(3000);
  endtask

  // a snoop with flush in read-lane entry 'ahead' (reads held ahead of it take the lower entries): its line is
  // written back, then a write with no byte enabled arrives before BIRsp; the line stays clean, so the snoop
  // must complete at BIRsp with no second write-back
  task automatic snoop_after_empty_write(int slice, int ahead);
    logic [45:0] line;
    host_request request;
    host_request reads[$];
    bisnp_event snoop;
    birsp_request response;
    logic [31:0] value;
    int count;
    int writes_before;
    int waited;

    line = fresh_address(slice);
    snoop_done_count(count, value);
    @(posedge clk);
    rd_hold[slice] <= 1'b1;
    request = push_write(line, random.line(), 64'h0000_0000_00FF_FF00);
    wait_done(request, 300);
    for (int i = 0; i < ahead; i++) begin
      reads.push_back(push_read(fresh_address(slice)));
    end
    foreach (reads[i]) begin
      wait_accepted(reads[i], 300);
    end
    wait_cycles(8);
    writes_before = channel_writes_of(line);
    post_snoop(line, BISNP_DATA, 1);
    expect_bisnp(line, 4'd0, BISNP_DATA, snoop);
    @(posedge clk);
    rd_hold[slice] <= 1'b0;
    waited = 0;
    while (channel_writes_of(line) == writes_before && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (channel_writes_of(line) == writes_before) begin
      fail($sformatf("cycle %0d: no write-back of line %h for the snoop with flush behind %0d reads", cycle, line,
                     ahead));
    end
    wait_cycles(4);
    request = push_write(line, random.line(), 64'h0);
    wait_accepted(request, 300);
    send_birsp(4'd0, 2'd0, response);
    count++;
    wait_snoop_count(count, value);
    foreach (reads[i]) begin
      wait_done(reads[i], 500);
    end
    wait_quiet(3000);
  endtask

  // the next BISnp, which must be for this line
  task automatic next_bisnp(logic [45:0] address, output bisnp_event snoop);
    int waited;
    waited = 0;
    snoop = null;
    while (m.bisnp_seen.size() == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (m.bisnp_seen.size() == 0) begin
      fail($sformatf("cycle %0d: no BISnp for the snoop posted to line %h", cycle, address));
      return;
    end
    snoop = m.bisnp_seen.pop_front();
    if (snoop.address !== address) begin
      fail($sformatf("cycle %0d host_bisnp: addr %h id %0d, expected addr %h", cycle, snoop.address, snoop.id,
                     address));
    end
  endtask

  // A snoop with flush that reaches the slice together with a MemWr to its line must still wait for that
  // write on the channel. The slice's read lane is full (reads held at the channel below 'entry', snoops
  // above it), so the snoop waits in the tracker until the host answers the snoop in 'entry'; the cycle in
  // which it reaches the slice then follows that BIRsp, and the MemWr is swept over the cycles around it.
  task automatic snoop_races_write(int slice, int entry, int first_offset, int last_offset);
    host_request reads[$];
    host_request write;
    bisnp_event snoop;
    bisnp_event tails[$];
    bisnp_event tail;
    birsp_request response;
    birsp_request release_response;
    logic [45:0] line;
    logic [45:0] holder_line;
    logic [31:0] value;
    int count;
    int need;
    longint start;

    snoop_done_count(count, value);
    @(posedge clk);
    rd_hold[slice] <= 1'b1;
    wr_stall[slice] <= 1'b1;
    for (int i = 0; i < entry; i++) begin
      reads.push_back(push_read(fresh_address(slice)));
    end
    foreach (reads[i]) begin
      wait_accepted(reads[i], 500);
    end
    wait_cycles(8);
    holder_line = fresh_address(slice);
    post_snoop(holder_line, BISNP_DATA, 0);
    next_bisnp(holder_line, snoop);
    for (int i = entry + 1; i < RD_ENTRIES; i++) begin
      line = fresh_address(slice);
      post_snoop(line, BISNP_DATA, 0);
      next_bisnp(line, tail);
      tails.push_back(tail);
    end

    for (int offset = first_offset; offset <= last_offset; offset++) begin
      line = fresh_address(slice);
      post_snoop(line, BISNP_INV, 1);
      wait_cycles(4);
      start = cycle + 4;
      release_response = new();
      release_response.id = snoop.id;
      release_response.opcode = 2'd0;
      release_response.not_before = start;
      m.birsp_queue.push_back(release_response);
      write = push_write(line, random.line(), ALL_BYTES, 0, start + offset);
      next_bisnp(line, snoop);
      wait_accepted(write, 300);
      send_birsp(snoop.id, 2'd3, response);
      count++;
      snoop_count_stays(count, 120, $sformatf("the write-back of line %h, written %0d cycles after the BIRsp that let its snoop into read-lane entry %0d, is held at ch%0d_wr",
                                              line, write.accepted - release_response.accepted, entry, slice));
      @(posedge clk);
      wr_stall[slice] <= 1'b0;
      count++;
      wait_snoop_count(count, value);
      need = m.lines[line].writes.size();
      if (m.lines[line].written_by(cycle) < need) begin
        fail($sformatf("cycle %0d: snoop with flush of line %h completed before a channel write of its %0d writes",
                       cycle, line, need));
      end
      wait_done(write, 300);
      @(posedge clk);
      wr_stall[slice] <= 1'b1;
      if (offset < last_offset) begin
        holder_line = fresh_address(slice);
        post_snoop(holder_line, BISNP_DATA, 0);
        next_bisnp(holder_line, snoop);
      end
    end

    @(posedge clk);
    wr_stall[slice] <= 1'b0;
    rd_hold[slice] <= 1'b0;
    foreach (tails[i]) begin
      send_birsp(tails[i].id, 2'd0, response);
      count++;
    end
    wait_snoop_count(count, value);
    foreach (reads[i]) begin
      wait_done(reads[i], 500);
    end
    wait_quiet(3000);
  endtask

  task automatic run_snoops();
    logic [45:0] address;
    logic [45:0] targets[16];
    bisnp_event snoop;
    bisnp_event snoops[16];
    birsp_request response;
    host_request request;
    host_request blocked[$];
    logic [31:0] value;
    int count;
    int done;
    int need;
    int order[16];
    int full_slice;
    int received;
    int answered;
    int idle;

    done = 0;
    // plain snoop: lowest free id, issued in posting order
    address = fresh_address(1);
    post_snoop(address, BISNP_DATA, 0);
    reg_expect(REG_SNP_DONE, 32'h0F00_0000, 32'h0, "id of the last post");
    expect_bisnp(address, 4'd0, BISNP_DATA, snoop);
    reg_expect(REG_STATUS, 32'h0000_01F0, 32'h10, "one snoop outstanding");
    wait_cycles(20);
    send_birsp(4'd0, 2'd2, response);
    done++;
    wait_snoop_count(done, value);
    if (value[19:16] !== 4'd0 || value[21:20] !== 2'd2) begin
      fail($sformatf("cycle %0d SNP_DONE %h: last id %0d opcode %0d, expected 0 and 2", cycle, value, value[19:16],
                     value[21:20]));
    end
    reg_expect(REG_STATUS, 32'h0000_01F0, 32'h0, "no snoop outstanding");

    // snoop with flush over a dirty line, the host's write-back before its BIRsp
    for (int i = 0; i < 4; i++) begin
      address = fresh_address(i);
      request = push_write(address, random.line(), partial_enables());
      wait_done(request);
      post_snoop(address, BISNP_INV, 1);
      expect_bisnp(address, 4'd0, BISNP_INV, snoop);
      request = push_write(address, random.line(), (i % 2) ? ALL_BYTES : partial_enables());
      wait_accepted(request);
      send_birsp(4'd0, 2'(i), response);
      done++;
      wait_snoop_count(done, value);
      need = m.lines[address].writes.size();
      if (m.lines[address].written_by(cycle) < need) begin
        fail($sformatf("cycle %0d: snoop with flush of line %h completed before a channel write of its %0d writes",
                       cycle, address, need));
      end
      wait_done(request);
    end

    // BIRsp held back: the snoop must wait for it
    address = fresh_address(2);
    request = push_write(address, random.line(), partial_enables());
    wait_done(request);
    post_snoop(address, BISNP_DATA, 1);
    expect_bisnp(address, 4'd0, BISNP_DATA, snoop);
    for (int i = 0; i < 5; i++) begin
      wait_cycles(60);
      snoop_done_count(count, value);
      if (count != done) begin
        fail($sformatf("cycle %0d: snoop completed (count %0d) while its BIRsp is held back", cycle, count));
      end
    end
    reg_expect(REG_STATUS, 32'h0000_01F0, 32'h10, "held snoop outstanding");
    send_birsp(4'd0, 2'd1, response);
    done++;
    wait_snoop_count(done, value);

    // sixteen snoops in one slice: the tracker is full and the seventeenth post gets SLVERR
    full_slice = 3;
    void'($value$plusargs("snoop_slice=%d", full_slice));
    for (int i = 0; i < 16; i++) begin
      targets[i] = fresh_address(full_slice);
      post_snoop(targets[i], 1'(i % 2), 1'(i / 8));
    end
    // a slice has fewer read entries than the tracker has IDs, so the host answers the oldest snoop whenever
    // no new BISnp has come for 200 cycles
    reg_expect(REG_STATUS, 32'h0000_01F0, 32'h100, "sixteen snoops outstanding");
    post_snoop(fresh_address(full_slice), BISNP_DATA, 0, SLVERR);
    reg_expect(REG_STATUS, 32'h0000_01F0, 32'h100, "still sixteen after the refused post");
    blocked.push_back(push_read(fresh_address(full_slice)));
    blocked.push_back(push_write(targets[5], random.line(), partial_enables()));
    received = 0;
    answered = 0;
    idle = 0;
    while (received < 16 && idle < 4000) begin
      @(posedge clk);
      idle++;
      if (m.bisnp_seen.size() > 0) begin
        snoop = m.bisnp_seen.pop_front();
        if (snoop.address !== targets[received] || snoop.id !== 4'(received) || snoop.opcode !== 1'(received % 2)) begin
          fail($sformatf("cycle %0d host_bisnp: addr %h id %0d opcode %b, expected addr %h id %0d opcode %b (posting order)",
                         cycle, snoop.address, snoop.id, snoop.opcode, targets[received], received, received % 2));
        end
        received++;
        idle = 0;
      end else if (idle >= 200 && answered < received) begin
        send_birsp(4'(answered), 2'(answered), response);
        answered++;
        idle = 0;
      end
    end
    if (received < 16) begin
      fail($sformatf("cycle %0d: only %0d of 16 BISnp issued for the snoops posted to slice %0d", cycle, received,
                     full_slice));
    end
    note($sformatf("sixteen snoops to slice %0d: %0d BISnp before the host had to answer one", full_slice,
                   received - answered));
    for (int i = 0; i < 16 - answered; i++) begin
      order[i] = answered + i;
    end
    for (int i = 15 - answered; i > 0; i--) begin
      int j;
      int swap;
      j = random.below(i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int i = 0; i < 16 - answered; i++) begin
      send_birsp(4'(order[i]), 2'(i), response);
      wait_cycles(random.below(8));
    end
    done += 16;
    wait_snoop_count(done, value);
    foreach (blocked[i]) begin
      wait_done(blocked[i]);
    end
    reg_expect(REG_STATUS, 32'h0000_01F0, 32'h0, "tracker empty again");

    // a BIRsp with no snoop outstanding sets the sticky bit, and writing 1 clears it
    reg_expect(REG_STATUS, 32'h0000_0200, 32'h0, "birsp_unexpected clear");
    send_birsp(4'd5, 2'd0, response);
    wait_cycles(20);
    reg_expect(REG_STATUS, 32'h0000_0200, 32'h200, "birsp_unexpected set");
    snoop_done_count(count, value);
    if (count != done) begin
      fail($sformatf("cycle %0d: an unexpected BIRsp completed a snoop (count %0d)", cycle, count));
    end
    reg_write(REG_STATUS, 32'h0000_0200);
    reg_expect(REG_STATUS, 32'h0000_0200, 32'h0, "birsp_unexpected cleared");

    // write-backs queued at the channel, waiting for a credit, and back to back with BIRsp
    snoop_writeback_queued(1);
    for (int ahead = WR_ENTRIES; ahead <= WR_ENTRIES + 5; ahead++) begin
      snoop_writeback_credit(2, ahead);
    end
    snoop_writeback_back_to_back(3);
    for (int ahead = 0; ahead < RD_ENTRIES; ahead++) begin
      snoop_after_empty_write(ahead % 4, ahead);
    end
    snoop_races_write(0, 12, 0, 19);
    snoop_races_write(2, 5, 4, 15);
    snoop_done_count(done, value);

    // snoops with back-pressure on BISnp, under traffic
    auto_birsp = 1;
    auto_writeback_percent = 60;
    birsp_delay_max = 40;
    for (int i = 0; i < 16; i++) begin
      hot_lines[i] = fresh_address(i % 4);
    end
    traffic_kind = TRAFFIC_MIXED;
    traffic_pool = 256;
    read_percent = 50;
    write_percent = 50;
    flush_percent = 5;
    full_write_percent = 30;
    poison_percent = 0;
    hot_percent = 50;
    traffic_on = 1;
    fork
      begin
        for (int i = 0; i < 400; i++) begin
          @(posedge clk);
          bisnp_stall <= random.chance(60);
        end
        bisnp_stall <= 1'b0;
      end
      begin
        for (int i = 0; i < 10; i++) begin
          post_snoop(hot_lines[random.below(16)], 1'(random.below(2)), 1'(random.below(2)));
          done++;
        end
      end
    join
    traffic_on = 0;
    wait_quiet();
    wait_snoop_count(done, value);
    reg_expect(REG_STATUS, 32'h0000_03F0, 32'h0, "tracker empty and no unexpected BIRsp");
  endtask

  task automatic check_latency(host_request request, string what);
    int latency;
    latency = int'(request.first_valid - request.accepted);
    if (request.first_valid < 0 || latency > 11) begin
      fail($sformatf("cycle %0d %s: DRS valid %0d cycles after the MemRd handshake at cycle %0d (line %h), limit 11",
                     cycle, what, latency, request.accepted, request.address));
    end else begin
      $display("NOTE %s: DRS valid %0d cycles after the handshake", what, latency);
    end
  endtask

  function automatic int channel_reads_of(logic [45:0] address);
    channel_memory memory;
    memory = m.memory[address[1:0]];
    return memory.read_commands.exists(address[45:2]) ? memory.read_commands[address[45:2]] : 0;
  endfunction

  function automatic int channel_writes_of(logic [45:0] address);
    channel_memory memory;
    memory = m.memory[address[1:0]];
    return memory.write_commands.exists(address[45:2]) ? memory.write_commands[address[45:2]] : 0;
  endfunction

  task automatic wait_updates_answered(int limit = 3000);
    int waited;
    waited = 0;
    while ((m.rwd_queue.size() != 0 || host_rwd_valid || m.updates.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("cycle %0d: %0d MemWr or MemFlush still unanswered after %0d cycles", cycle, m.updates.size(),
                     limit));
    end
  endtask

  // a request compared in the cycle in which the entry that it matches retires
  task automatic retire_cycle_cases();
    logic [45:0] address;
    host_request first;
    host_request second;
    host_request stream[$];
    longint now;
    longint pulse_at[6];
    int ndr_delay;
    int latency;
    int worst;
    int slice;
    int step;

    // the NDR of a lone full write bounds the cycle in which its entry retires
    address = fresh_address(0);
    now = cycle;
    first = push_write(address, random.line(), ALL_BYTES, 0, now + 2);
    wait_done(first, 300);
    ndr_delay = int'(first.first_valid - first.accepted);
    wait_quiet(1000);
    note($sformatf("retire-cycle cases: NDR valid %0d cycles after a lone full MemWr", ndr_delay));

    // full write, then a read or a partial write of the line at every offset up to the NDR
    for (int offset = 1; offset <= ndr_delay + 1; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        slice = (offset + kind) % 4;
        address = fresh_address(slice);
        now = cycle;
        first = push_write(address, random.line(), ALL_BYTES, 0, now + 3);
        if (kind == 0) begin
          second = push_read(address, now + 3 + offset);
        end else begin
          second = push_write(address, random.line(), partial_enables(), 0, now + 3 + offset);
        end
        wait_done(second, 300);
        if (second.done_cycle >= 0 && second.accepted - first.accepted != offset) begin
          note($sformatf("retire-cycle case slice %0d: second request %0d cycles after the write, %0d asked", slice,
                         second.accepted - first.accepted, offset));
        end
        if (kind == 0 && second.done_cycle >= 0) begin
          latency = int'(second.first_valid - second.accepted);
          if (latency > 11) begin
            fail($sformatf("cycle %0d retire-cycle case, slice %0d: MemRd of line %h accepted at cycle %0d, %0d cycles after the full MemWr that made it whole: DRS valid after %0d cycles, limit 11",
                           cycle, slice, address, second.accepted, second.accepted - first.accepted, latency));
          end
        end
        wait_quiet(1000);
      end
    end

    // full write, then a read of the line in every cycle until past its NDR
    for (slice = 0; slice < 4; slice++) begin
      address = fresh_address(slice);
      now = cycle;
      stream.delete();
      first = push_write(address, random.line(), ALL_BYTES, 0, now + 3);
      for (int offset = 0; offset <= ndr_delay + 3; offset++) begin
        stream.push_back(push_read(address, now + 3 + offset));
      end
      foreach (stream[i]) begin
        wait_done(stream[i], 300);
      end
      wait_quiet(1000);
    end

    // NDR held, the write's completion taken in one-cycle windows of host_ndr_ready, reads of the line in the
    // cycles around each window
    for (slice = 0; slice < 4; slice++) begin
      @(posedge clk);
      ndr_stall <= 1'b1;
      wait_cycles(3);
      for (int i = 0; i < 5; i++) begin
        void'(push_write(fresh_address(slice), random.line(), ALL_BYTES));
      end
      address = fresh_address(slice);
      first = push_write(address, random.line(), ALL_BYTES);
      wait_accepted(first, 300);
      wait_cycles(40);
      now = cycle;
      stream.delete();
      for (int k = 0; k < 6; k++) begin
        pulse_at[k] = now + 10 + 40 * k;
        for (int offset = -2; offset < 10; offset++) begin
          stream.push_back(push_read(address, pulse_at[k] + offset));
        end
      end
      second = push_write(address, random.line(), partial_enables(), 0, pulse_at[2] + 1);
      step = 0;
      while (step < 6) begin
        @(posedge clk);
        if (cycle == pulse_at[step] - 2) begin
          ndr_stall <= 1'b0;
        end
        if (cycle == pulse_at[step] - 1) begin
          ndr_stall <= 1'b1;
          step++;
        end
      end
      worst = 0;
      foreach (stream[i]) begin
        wait_done(stream[i], 300);
        if (stream[i].done_cycle >= 0 && stream[i].first_valid - stream[i].accepted > worst) begin
          worst = int'(stream[i].first_valid - stream[i].accepted);
        end
      end
      note($sformatf("retire-cycle case with NDR windows, slice %0d: %0d reads, longest DRS wait %0d cycles", slice,
                     stream.size(), worst));
      @(posedge clk);
      ndr_stall <= 1'b0;
      wait_done(first, 500);
      wait_done(second, 500);
      wait_quiet(2000);
    end
  endtask

  // a partial write, then a read of the line two cycles later, with the fill held back at the channel
  task automatic held_fill_cases();
    logic [45:0] address;
    host_request write;
    host_request read;
    longint now;
    int reads_before;
    int writes_before;
    int offset;

    for (int slice = 0; slice < 4; slice++) begin
      offset = 1 + slice % 3;
      address = fresh_address(slice);
      reads_before = channel_reads_of(address);
      writes_before = channel_writes_of(address);
      @(posedge clk);
      rd_hold[slice] <= 1'b1;
      now = cycle;
      write = push_write(address, random.line(), partial_enables(), 0, now + 3);
      read = push_read(address, now + 3 + offset);
      wait_done(write, 300);
      wait_cycles(120);
      @(posedge clk);
      rd_hold[slice] <= 1'b0;
      wait_quiet(2000);
      wait_cycles(150);
      if (channel_reads_of(address) - reads_before != 1 || channel_writes_of(address) - writes_before != 1) begin
        fail($sformatf("cycle %0d: partial MemWr of line %h and a MemRd %0d cycles later under a held fill gave %0d channel reads and %0d channel writes, expected 1 and 1",
                       cycle, address, offset, channel_reads_of(address) - reads_before,
                       channel_writes_of(address) - writes_before));
      end
    end
  endtask

  // a line made whole and written back while its fill is held, then many lines allocated before the fill lands
  task automatic late_fill_case(int slice);
    logic [45:0] target;
    logic [45:0] address;
    logic [45:0] others[$];
    logic [63:0] enables;
    host_request first;
    host_request second;
    longint held_from;
    int waited;

    target = fresh_address(slice);
    @(posedge clk);
    rd_hold[slice] <= 1'b1;
    enables = partial_enables();
    first = push_write(target, random.line(), enables);
    wait_done(first, 300);
    held_from = cycle;
    second = push_write(target, random.line(), ~enables);
    wait_done(second, 300);
    waited = 0;
    while (m.lines[target].written.size() == 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (m.lines[target].written.size() == 0) begin
      fail($sformatf("cycle %0d: line %h made whole at cycle %0d by two MemWr while its fill is held at ch%0d: no channel write of it in 400 cycles (the specification writes a dirty line back as soon as it is whole)",
                     cycle, target, second.accepted, slice));
    end
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 64; i++) begin
        void'(push_write(fresh_address(slice), random.line(), ALL_BYTES));
      end
      wait_updates_answered();
      for (int i = 0; i < 15; i++) begin
        address = fresh_address(slice);
        others.push_back(address);
        void'(push_write(address, random.line(), partial_enables()));
      end
      wait_updates_answered();
    end
    for (int i = 0; i < 6; i++) begin
      address = fresh_address(slice);
      others.push_back(address);
      void'(push_read(address));
    end
    while (cycle - held_from < 150) begin
      @(posedge clk);
    end
    note($sformatf("late fill case, slice %0d: fill of line %h held for %0d cycles", slice, target, cycle - held_from));
    @(posedge clk);
    rd_hold[slice] <= 1'b0;
    wait_quiet(3000);
    void'(push_read(target));
    foreach (others[i]) begin
      void'(push_read(others[i]));
    end
    wait_quiet(3000);
    void'(push_flush(target));
    foreach (others[i]) begin
      void'(push_flush(others[i]));
    end
    wait_quiet(3000);
    if (channel_reads_of(target) != 1) begin
      fail($sformatf("cycle %0d: line %h was read %0d times from the channel, expected once", cycle, target,
                     channel_reads_of(target)));
    end
  endtask

  // a MemFlush that must still be waiting for its line's write-back
  task automatic flush_waits(host_request flush, int cycles_held, string what);
    wait_accepted(flush, 500);
    wait_cycles(cycles_held);
    if (flush.done_cycle >= 0 || flush.first_valid >= 0) begin
      fail($sformatf("cycle %0d: flush of line %h (accepted %0d) answered at cycle %0d while %s", cycle,
                     flush.address, flush.accepted, flush.first_valid, what));
    end
  endtask

  // Right after reset the read lane takes merge-buffer lines from the top down, so the n-th line that a
  // read allocates in a slice sits n lines below the top. Each line is made dirty by a full write and
  // flushed while its write-back waits at the channel's write port.
  task automatic flush_over_buffer_lines(int count);
    logic [45:0] lines[4];
    host_request reads[4];
    host_request writes[4];
    host_request flushes[4];

    for (int i = 0; i < count; i++) begin
      for (int s = 0; s < 4; s++) begin
        lines[s] = fresh_address(s);
        reads[s] = push_read(lines[s]);
      end
      for (int s = 0; s < 4; s++) begin
        wait_done(reads[s], 500);
      end
      @(posedge clk);
      for (int s = 0; s < 4; s++) begin
        wr_stall[s] <= 1'b1;
      end
      for (int s = 0; s < 4; s++) begin
        writes[s] = push_write(lines[s], random.line(), ALL_BYTES);
      end
      for (int s = 0; s < 4; s++) begin
        wait_done(writes[s], 500);
      end
      for (int s = 0; s < 4; s++) begin
        flushes[s] = push_flush(lines[s]);
      end
      for (int s = 0; s < 4; s++) begin
        flush_waits(flushes[s], 40, $sformatf("the write-back of the %0d-th line read into slice %0d is held at ch%0d_wr",
                                             i + 1, s, s));
      end
      @(posedge clk);
      for (int s = 0; s < 4; s++) begin
        wr_stall[s] <= 1'b0;
      end
      wait_quiet(2000);
    end
  endtask

  // A flush behind 'held' reads whose fills are held at the channel, so it takes read-lane entry 'held'
  // of the slice, over a line whose write-back is held at the channel's write port
  task automatic flush_behind_reads(int slice, int held);
    logic [45:0] line_a;
    host_request reads[$];
    host_request write;
    host_request flush;

    @(posedge clk);
    rd_hold[slice] <= 1'b1;
    wr_stall[slice] <= 1'b1;
    for (int i = 0; i < held; i++) begin
      reads.push_back(push_read(fresh_address(slice)));
    end
    foreach (reads[i]) begin
      wait_accepted(reads[i], 500);
    end
    line_a = fresh_address(slice);
    write = push_write(line_a, random.line(), ALL_BYTES);
    wait_done(write, 500);
    flush = push_flush(line_a);
    flush_waits(flush, 60, $sformatf("%0d reads wait for fills at ch%0d and the line's write-back is held at ch%0d_wr",
                                     held, slice, slice));
    @(posedge clk);
    wr_stall[slice] <= 1'b0;
    wait_done(flush, 500);
    @(posedge clk);
    rd_hold[slice] <= 1'b0;
    wait_quiet(2000);
  endtask

  // Lines of all four slices return in the same cycle: one takes the DRS bypass and the others go
  // through the read-return buffer. The bypass arbiter is round-robin, so over four such rounds every
  // slice's DRS comes first once.
  task automatic bypass_contention(int rounds);
    host_request reads[4];
    int first[$];
    int winner;
    longint earliest;
    bit [3:0] seen;

    for (int round = 0; round < rounds; round++) begin
      @(posedge clk);
      for (int s = 0; s < 4; s++) begin
        rd_hold[s] <= 1'b1;
      end
      for (int s = 0; s < 4; s++) begin
        reads[s] = push_read(fresh_address(s));
      end
      for (int s = 0; s < 4; s++) begin
        wait_accepted(reads[s], 500);
      end
      wait_cycles(80);
      @(posedge clk);
      for (int s = 0; s < 4; s++) begin
        rd_hold[s] <= 1'b0;
      end
      for (int s = 0; s < 4; s++) begin
        wait_done(reads[s], 500);
      end
      winner = 0;
      earliest = reads[0].first_valid;
      for (int s = 1; s < 4; s++) begin
        if (reads[s].first_valid < earliest) begin
          earliest = reads[s].first_valid;
          winner = s;
        end
      end
      first.push_back(winner);
      wait_quiet(2000);
    end
    note($sformatf("bypass contention: first DRS of each round from slices %p", first));
    for (int start = 0; start + 4 <= first.size(); start++) begin
      seen = '0;
      for (int i = start; i < start + 4; i++) begin
        seen[first[i]] = 1'b1;
      end
      if (seen != 4'b1111) begin
        fail($sformatf("cycle %0d: four slices' lines returned together in rounds %0d to %0d: the first DRS came from slices %0d %0d %0d %0d, so the round-robin bypass passed over a slice",
                       cycle, start, start + 3, first[start], first[start + 1], first[start + 2], first[start + 3]));
        break;
      end
    end
  endtask

  // A MemFlush of a line whose write-back is held at the channel waits for that write-back, whichever
  // buffer line holds it. From an empty buffer a slice puts each new line that the write lane brings into
  // the lowest line never used (slice document, Directory), so 64 rounds of one whole new line a slice,
  // each written back behind a stalled write port and then flushed, reach every buffer line of every slice.
  task automatic flush_behind_writeback_every_line();
    logic [45:0] address [4];
    host_request write [4];
    host_request flush [4];

    core_reset(16);
    wait_host_ready();
    for (int line = 0; line < 64; line++) begin
      for (int n = 0; n < 4; n++) begin
        wr_stall[n] <= 1'b1;
      end
      for (int s = 0; s < 4; s++) begin
        address[s] = new_line(s);
        write[s] = push_write(address[s], random.line(), ALL_BYTES);
      end
      for (int s = 0; s < 4; s++) begin
        wait_done(write[s]);
      end
      for (int s = 0; s < 4; s++) begin
        flush[s] = push_flush(address[s]);
      end
      wait_cycles(100);
      for (int s = 0; s < 4; s++) begin
        if (flush[s].done_cycle >= 0) begin
          fail($sformatf("cycle %0d: flush of line %h (buffer line %0d of slice %0d) answered at cycle %0d while its write-back was held at the channel",
                         cycle, address[s], line, s, flush[s].done_cycle));
        end
      end
      for (int n = 0; n < 4; n++) begin
        wr_stall[n] <= 1'b0;
      end
      wait_quiet();
    end
  endtask

  task automatic run_ordering();
    logic [45:0] address;
    host_request first;
    host_request second;
    host_request request;
    host_request read;
    int reads_before;
    int writes_before;
    int reads_after;
    int writes_after;
    longint now;

    // first, while every merge-buffer line is unused since reset
    flush_over_buffer_lines(16);
    for (int held = 0; held < RD_ENTRIES; held++) begin
      flush_behind_reads(1, held);
    end
    flush_behind_reads(1, 12);
    for (int s = 0; s < 4; s++) begin
      if (s != 1) begin
        flush_behind_reads(s, RD_ENTRIES - 1);
      end
    end
    bypass_contention(8);

    // read and write to one line in the same cycle: either order
    for (int i = 0; i < 8; i++) begin
      address = fresh_address(i % 4);
      now = cycle;
      void'(push_write(address, random.line(), (i < 4) ? ALL_BYTES : partial_enables(), 0, now + 2));
      void'(push_read(address, now + 2));
      wait_quiet();
    end

    // read after the write's NDR sees the write; write after the read's DRS is not seen by it
    for (int i = 0; i < 8; i++) begin
      address = fresh_address(i % 4);
      request = push_write(address, random.line(), partial_enables());
      wait_done(request);
      read = push_read(address);
      wait_done(read);
      request = push_write(address, random.line(), partial_enables());
      wait_done(request);
      read = push_read(address);
      wait_quiet();
    end

    // two writes then a read issued right after the first write's NDR
    for (int i = 0; i < 8; i++) begin
      address = fresh_address(i % 4);
      first = push_write(address, random.line(), 64'h0000_0000_FFFF_FFFF);
      second = push_write(address, random.line(), 64'h0000_FFFF_FFFF_0000);
      wait_done(first);
      read = push_read(address);
      wait_quiet();
    end

    // eight 8-byte writes to one line: one fill and one write-back
    for (int i = 0; i < 4; i++) begin
      address = fresh_address(i);
      reads_before = m.memory[i].read_commands.exists(address[45:2]) ? m.memory[i].read_commands[address[45:2]] : 0;
      writes_before = m.memory[i].write_commands.exists(address[45:2]) ?
                      m.memory[i].write_commands[address[45:2]] : 0;
      for (int b = 0; b < 8; b++) begin
        void'(push_write(address, random.line(), 64'hFF << (8 * b)));
      end
      wait_quiet();
      wait_cycles(200);
      reads_after = m.memory[i].read_commands.exists(address[45:2]) ? m.memory[i].read_commands[address[45:2]] : 0;
      writes_after = m.memory[i].write_commands.exists(address[45:2]) ?
                     m.memory[i].write_commands[address[45:2]] : 0;
      if (reads_after - reads_before != 1 || writes_after - writes_before != 1) begin
        fail($sformatf("cycle %0d: eight 8-byte writes to line %h gave %0d channel reads and %0d channel writes, expected 1 and 1",
                       cycle, address, reads_after - reads_before, writes_after - writes_before));
      end
      read = push_read(address);
      wait_quiet();
    end

    // flush after answered writes, flush overlapping a write, flush of a clean line
    for (int i = 0; i < 8; i++) begin
      address = fresh_address(i % 4);
      request = push_write(address, random.line(), partial_enables());
      second = push_write(address, random.line(), (i % 2) ? ALL_BYTES : partial_enables());
      wait_done(second);
      void'(push_flush(address));
      void'(push_write(address, random.line(), partial_enables()));
      void'(push_flush(address));
      wait_quiet();
      address = fresh_address(i % 4);
      writes_before = m.memory[i % 4].write_commands.exists(address[45:2]) ?
                      m.memory[i % 4].write_commands[address[45:2]] : 0;
      request = push_flush(address);
      wait_quiet();
      writes_after = m.memory[i % 4].write_commands.exists(address[45:2]) ?
                     m.memory[i % 4].write_commands[address[45:2]] : 0;
      if (writes_after != writes_before) begin
        fail($sformatf("cycle %0d: flush of clean line %h wrote it to the channel", cycle, address));
      end
    end

    // flush while every channel's write port is stalled: its NDR waits for the write-back
    for (int i = 0; i < 4; i++) begin
      address = fresh_address(i);
      request = push_write(address, random.line(), ALL_BYTES);
      wait_accepted(request);
      for (int n = 0; n < 4; n++) begin
        wr_stall[n] <= 1'b1;
      end
      wait_done(request);
      second = push_flush(address);
      wait_cycles(150);
      if (second.done_cycle >= 0) begin
        fail($sformatf("cycle %0d: flush of line %h answered at cycle %0d while the channel write port was stalled",
                       cycle, address, second.done_cycle));
      end
      for (int n = 0; n < 4; n++) begin
        wr_stall[n] <= 1'b0;
      end
      wait_quiet();
    end

    // buffer-hit latency: full write then read, two half-line writes then read
    for (int i = 0; i < 4; i++) begin
      wait_cycles(100);
      address = fresh_address(i);
      now = cycle;
      void'(push_write(address, random.line(), ALL_BYTES, 0, now + 2));
      read = push_read(address, now + 3);
      wait_done(read);
      check_latency(read, $sformatf("full write then read, slice %0d", i));
      wait_quiet();
      wait_cycles(100);
      address = fresh_address(i);
      now = cycle;
      void'(push_write(address, random.line(), 64'h0000_0000_FFFF_FFFF, 0, now + 2));
      void'(push_write(address, random.line(), 64'hFFFF_FFFF_0000_0000, 0, now + 3));
      read = push_read(address, now + 4);
      wait_done(read);
      check_latency(read, $sformatf("two half-line writes then read, slice %0d", i));
      wait_quiet();
    end

    retire_cycle_cases();
    held_fill_cases();
    late_fill_case(1);

    // a few lines under mixed traffic and back-pressure
    for (int i = 0; i < 16; i++) begin
      hot_lines[i] = fresh_address(i % 4);
    end
    traffic_kind = TRAFFIC_MIXED;
    traffic_pool = 4;
    read_percent = 60;
    write_percent = 60;
    flush_percent = 15;
    full_write_percent = 20;
    poison_percent = 20;
    hot_percent = 85;
    traffic_on = 1;
    for (int step = 0; step < 2500; step++) begin
      @(posedge clk);
      drs_stall <= random.chance(35);
      ndr_stall <= random.chance(35);
      for (int n = 0; n < 4; n++) begin
        wr_stall[n] <= random.chance(20);
      end
    end
    traffic_on = 0;
    drs_stall <= 1'b0;
    ndr_stall <= 1'b0;
    for (int n = 0; n < 4; n++) begin
      wr_stall[n] <= 1'b0;
    end
    wait_quiet();
  endtask

  task automatic mixed_traffic(int percent_pool);
    for (int i = 0; i < 16; i++) begin
      hot_lines[i] = {44'h200 + 44'(i / 4), 2'(i % 4)};
    end
    traffic_kind = TRAFFIC_MIXED;
    traffic_pool = 1024;
    read_percent = 80;
    write_percent = 80;
    flush_percent = 5;
    full_write_percent = 25;
    poison_percent = 5;
    hot_percent = percent_pool;
  endtask

  // Reads that one slice takes while its fills are held at the channel, counted up to the first read that
  // waits 40 cycles at host_req. That read stays queued and is answered once the hold ends.
  task automatic read_lane_depth(int slice, output int depth);
    host_request request;
    int waited;

    @(posedge clk);
    rd_hold[slice] <= 1'b1;
    depth = 0;
    for (int i = 0; i < 2 * RD_ENTRIES; i++) begin
      request = push_read(fresh_address(slice));
      waited = 0;
      while (request.accepted < 0 && waited < 40) begin
        @(posedge clk);
        waited++;
      end
      if (request.accepted < 0) begin
        break;
      end
      depth++;
    end
    @(posedge clk);
    rd_hold[slice] <= 1'b0;
    wait_quiet(2000);
  endtask

  // Reads that the engine takes while host_drs_ready is held low, offered one at a time to new lines of the
  // four slices in turn and counted up to the first read that waits 200 cycles at host_req. Each read holds a
  // read-return buffer line from its steering until its data leaves the buffer, so the count is the buffer's
  // lines plus what the request path and the DRS register hold. The read that waited stays queued and is
  // answered once the hold ends.
  task automatic return_buffer_depth(output int depth);
    host_request request;
    int waited;

    wait_quiet();
    @(posedge clk);
    drs_stall <= 1'b1;
    depth = 0;
    for (int i = 0; i < 2 * RRB_LINES; i++) begin
      request = push_read(fresh_address(i % 4));
      waited = 0;
      while (request.accepted < 0 && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (request.accepted < 0) begin
        break;
      end
      depth++;
    end
    @(posedge clk);
    drs_stall <= 1'b0;
    wait_quiet(4000);
  endtask

  // rst_n while every slice has a full read lane of reads waiting for fills. The reset drops them, so each
  // slice must take as many reads afterwards as it did before, and the read-return buffer, where each of
  // them held a line, must take as many reads with DRS held as before.
  task automatic reset_with_read_lanes_full();
    int depth_before[4];
    int depth_after[4];
    int buffer_before;
    int buffer_after;
    host_request reads[$];

    return_buffer_depth(buffer_before);
    if (buffer_before < RRB_LINES) begin
      fail($sformatf("cycle %0d: %0d reads taken with host_drs_ready held low, fewer than the read-return buffer's %0d lines",
                     cycle, buffer_before, RRB_LINES));
    end
    for (int s = 0; s < 4; s++) begin
      read_lane_depth(s, depth_before[s]);
      if (depth_before[s] < RD_ENTRIES) begin
        fail($sformatf("cycle %0d: slice %0d took %0d reads with its fills held, fewer than its %0d read-lane entries",
                       cycle, s, depth_before[s], RD_ENTRIES));
      end
    end

    @(posedge clk);
    for (int s = 0; s < 4; s++) begin
      rd_hold[s] <= 1'b1;
    end
    for (int i = 0; i < RD_ENTRIES; i++) begin
      for (int s = 0; s < 4; s++) begin
        reads.push_back(push_read(fresh_address(s)));
      end
    end
    foreach (reads[i]) begin
      wait_accepted(reads[i], 500);
    end
    wait_cycles(20);
    core_reset(16);
    @(posedge clk);
    for (int s = 0; s < 4; s++) begin
      rd_hold[s] <= 1'b0;
    end
    wait_host_ready();

    for (int s = 0; s < 4; s++) begin
      read_lane_depth(s, depth_after[s]);
      if (depth_after[s] != depth_before[s]) begin
        fail($sformatf("cycle %0d: after a core reset that dropped a full read lane, slice %0d took %0d reads with its fills held, %0d before the reset",
                       cycle, s, depth_after[s], depth_before[s]));
      end
    end
    note($sformatf("read-lane depth at host_req per slice: %0d %0d %0d %0d, the same after a reset with every lane full",
                   depth_before[0], depth_before[1], depth_before[2], depth_before[3]));

    return_buffer_depth(buffer_after);
    if (buffer_after != buffer_before) begin
      fail($sformatf("cycle %0d: after a core reset that dropped %0d reads holding read-return lines, %0d reads taken with host_drs_ready held low, %0d before the reset",
                     cycle, 4 * RD_ENTRIES, buffer_after, buffer_before));
    end else begin
      note($sformatf("reads taken with host_drs_ready held low: %0d, the same after a reset with every read lane full",
                     buffer_before));
    end
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [63:0] data_out;
    logic [45:0] address;
    bisnp_event snoop;
    birsp_request response;
    int seen;
    int completed;
    logic [31:0] done_value;

    mixed_traffic(20);

    // rst_n alone in mid-traffic at its minimum length; AXI registers keep their values, tracker emptied
    set_ctrl(1, 0);
    address = fresh_address(2);
    post_snoop(address, BISNP_DATA, 0);
    expect_bisnp(address, 4'd0, BISNP_DATA, snoop);
    traffic_on = 1;
    wait_cycles(300 + random.below(50));
    core_reset(16);
    wait_host_ready();
    traffic_on = 0;
    m.req_queue.delete();
    m.rwd_queue.delete();
    wait_quiet();
    reg_expect(REG_CTRL, 32'h3, 32'h1, "CTRL kept through a core reset");
    reg_expect(REG_STATUS, 32'h0000_01FF, 32'h0, "tracker empty and BIST idle after a core reset");
    set_ctrl(1, 1);
    traffic_on = 1;
    wait_cycles(300);
    traffic_on = 0;
    wait_quiet();

    // the first request after a core reset: waiting at the port when ready rises
    core_reset(16);
    void'(push_read(pool_address(1, 1024)));
    void'(push_write(pool_address(3, 1024), random.line(), partial_enables()));
    wait_host_ready();
    wait_quiet();

    // rst_n with every read lane full
    reset_with_read_lanes_full();

    // rst_axi_n alone in mid-traffic: core traffic goes on, CTRL back to its reset value
    set_ctrl(0, 0);
    traffic_on = 1;
    wait_cycles(200);
    axi_reset(16);
    reg_expect(REG_CTRL, 32'h3, 32'h3, "CTRL reset value, read in the first cycle after rst_axi_n");
    reg_expect(REG_ID, 32'hFFFF_FFFF, 32'h4D45_5243, "ID after rst_axi_n");
    wait_cycles(200);
    traffic_on = 0;
    wait_quiet();

    // trst_n alone in mid-traffic, during a DR scan with BYPASS loaded, then IDCODE at the first TCK
    traffic_on = 1;
    tap_reset();
    tap_shift(1, 4, {60'd0, IR_BYPASS}, data_out);
    fork
      tap_shift(0, 40, 64'hA5A5_A5A5_A5, data_out);
      begin
        repeat (12) @(posedge tck);
        tap_abort = 1;
        tap_hard_reset(2);
      end
    join
    tap_abort = 0;
    tap_step(1'b0, 1'b0, data_out[0]);
    tap_expect_idcode("after trst_n of two TCK cycles in a DR scan");
    // trst_n with TCK stopped
    tap_shift(1, 4, {60'd0, IR_BYPASS}, data_out);
    tck_run = 0;
    #100.0;
    trst_n = 1'b0;
    #30.0;
    trst_n = 1'b1;
    #30.0;
    tck_run = 1;
    tap_step(1'b0, 1'b0, data_out[0]);
    tap_expect_idcode("after trst_n with TCK stopped");
    traffic_on = 0;
    wait_quiet();

    // all three together, each at its minimum length
    set_ctrl(0, 1);
    tap_shift(1, 4, {60'd0, IR_BYPASS}, data_out);
    traffic_on = 1;
    wait_cycles(200);
    fork
      core_reset(16);
      axi_reset(16);
      tap_hard_reset(2);
    join
    wait_host_ready();
    reg_expect(REG_CTRL, 32'h3, 32'h3, "CTRL after all three resets");
    tap_step(1'b0, 1'b0, data_out[0]);
    tap_expect_idcode("after all three resets");
    wait_cycles(300);
    traffic_on = 0;
    wait_quiet();

    // rst_axi_n in each cycle of an AXI write, an AXI read and a snoop post
    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          logic [1:0] response_code;
          axi_write(REG_CTRL, 32'h0, 4'hF, response_code);
        end
        begin
          wait_cycles(offset);
          axi_reset(16);
        end
      join
      reg_expect(REG_CTRL, 32'h3, 32'h3, $sformatf("CTRL after rst_axi_n %0d cycles into a write", offset));
      fork
        begin
          logic [1:0] response_code;
          axi_read(REG_ID, value, response_code);
        end
        begin
          wait_cycles(offset);
          axi_reset(16);
        end
      join
      reg_expect(REG_ID, 32'hFFFF_FFFF, 32'h4D45_5243, $sformatf("ID after rst_axi_n %0d cycles into a read", offset));
    end
    seen = 0;
    snoop_done_count(completed, done_value);
    for (int offset = 0; offset < 12; offset++) begin
      address = fresh_address(offset % 4);
      reg_write(REG_SNP_ADDR_LO, address[31:0]);
      reg_write(REG_SNP_ADDR_HI, {18'd0, address[45:32]});
      fork
        begin
          logic [1:0] response_code;
          axi_write(REG_SNP_POST, 32'h0, 4'hF, response_code);
        end
        begin
          wait_cycles(offset);
          axi_reset(16);
        end
      join
      wait_cycles(60);
      while (m.bisnp_seen.size() > 0) begin
        snoop = m.bisnp_seen.pop_front();
        if (snoop.address !== address) begin
          fail($sformatf("cycle %0d: snoop post cut by rst_axi_n at offset %0d issued BISnp to %h, posted %h", cycle,
                         offset, snoop.address, address));
        end
        send_birsp(snoop.id, 2'd0, response);
        seen++;
      end
    end
    wait_snoop_count(completed + seen, done_value);
    reg_expect(REG_STATUS, 32'h0000_01F0, 32'h0, "tracker empty after the cut snoop posts");
    note($sformatf("%0d of 12 snoop posts cut by rst_axi_n were issued", seen));
  endtask

  task automatic wait_bist_done(int limit = 40000);
    int waited;
    waited = 0;
    while (bist_done !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (bist_done !== 1'b1) begin
      fail($sformatf("cycle %0d: bist_done not high %0d cycles after the start", cycle, limit));
    end
  endtask

  task automatic bist_run(int source, bit expect_fail, logic [44:0] expected_bits);
    logic [31:0] value;
    logic [63:0] data_out;
    logic [44:0] fail_bits;
    int waited;
    host_request late;

    mixed_traffic(10);
    poison_percent = 0;
    traffic_on = 1;
    wait_cycles(200);
    case (source)
      0: begin
        @(posedge clk);
        bist_mode <= 1'b1;
        wait_cycles(4);
        bist_start <= 1'b1;
        wait_cycles(8);
        bist_start <= 1'b0;
      end
      1: reg_write(REG_BIST_CTRL, 32'h1);
      default: begin
        tap_shift(1, 4, {60'd0, IR_MBIST}, data_out);
        tap_shift(0, 48, 64'd1, data_out);
      end
    endcase
    // the host request port closes, everything accepted is answered, nothing new is taken
    waited = 0;
    while (host_req_ready === 1'b1 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (host_req_ready === 1'b1) begin
      fail($sformatf("cycle %0d: host_req_ready still high 200 cycles after the BIST start", cycle));
    end
    traffic_on = 0;
    post_snoop(fresh_address(0), BISNP_DATA, 0, SLVERR);
    late = push_read(pool_address(0, 64));
    wait_bist_done();
    if (m.outstanding() != 0) begin
      fail($sformatf("cycle %0d: BIST done with %0d requests never answered", cycle, m.outstanding()));
    end
    check_channel_holds_last("after the BIST drain");
    if (bist_fail !== expect_fail) begin
      fail($sformatf("cycle %0d: bist_fail %b, expected %b", cycle, bist_fail, expect_fail));
    end
    if (host_req_ready === 1'b1 || host_rwd_ready === 1'b1 || late.accepted >= 0) begin
      fail($sformatf("cycle %0d: host port open after BIST (req %b rwd %b)", cycle, host_req_ready, host_rwd_ready));
    end
    reg_expect(REG_BIST_STATUS, 32'h7, {29'd0, expect_fail, 2'b10}, "BIST_STATUS after the run");
    reg_expect(REG_STATUS, 32'hF, {28'd0, 1'b1, expect_fail, 2'b10}, "STATUS after the run");
    reg_read(REG_BIST_FAIL_LO, value);
    fail_bits[31:0] = value;
    reg_read(REG_BIST_FAIL_HI, value);
    fail_bits[44:32] = value[12:0];
    if (fail_bits !== expected_bits || value[31:13] !== 0) begin
      fail($sformatf("cycle %0d: BIST fail bits %h, expected %h", cycle, fail_bits, expected_bits));
    end
    tap_shift(1, 4, {60'd0, IR_MBIST}, data_out);
    tap_shift(0, 48, 64'd0, data_out);
    if (data_out[47:0] !== {3'd0, expected_bits, expect_fail, 2'b10}) begin
      fail($sformatf("cycle %0d: TAP MBIST capture %h, expected %h", cycle, data_out[47:0],
                     {3'd0, expected_bits, expect_fail, 2'b10}));
    end
    // a second start is ignored until the next core reset
    reg_write(REG_BIST_CTRL, 32'h1);
    wait_cycles(50);
    reg_expect(REG_BIST_STATUS, 32'h7, {29'd0, expect_fail, 2'b10}, "BIST_STATUS after a second start");
    bist_mode <= 1'b0;
    host_abort = 1;
    wait_cycles(2);
    host_abort = 0;
    core_reset(16);
    wait_host_ready();
    reg_expect(REG_STATUS, 32'hF, 32'h0, "STATUS after the core reset that ends BIST");
  endtask

  // BIST started through BIST_CTRL while a BISnp is out and the host's write-back and BIRsp are still to come
  task automatic bist_with_snoop();
    logic [45:0] line_a;
    host_request request;
    host_request writeback;
    host_request late;
    bisnp_event snoop;
    birsp_request response;
    logic [31:0] value;
    logic [63:0] data_out;
    int count;
    int waited;
    int slice;
    int open_misses;
    int early_done;
    longint written_at;

    slice = 2;
    line_a = fresh_address(slice);
    request = push_write(line_a, random.line(), partial_enables());
    wait_done(request, 300);
    wait_quiet(2000);
    snoop_done_count(count, value);
    post_snoop(line_a, BISNP_INV, 0);
    expect_bisnp(line_a, 4'd0, BISNP_INV, snoop);
    reg_write(REG_BIST_CTRL, 32'h1);

    // Req closes at once, RwD and BIRsp stay open while the snoop is outstanding, and the run does not begin
    waited = 0;
    while (host_req_ready === 1'b1 && waited < 20) begin
      @(posedge clk);
      waited++;
    end
    if (host_req_ready === 1'b1) begin
      fail($sformatf("cycle %0d: host_req_ready still high 20 cycles after the BIST_CTRL write response", cycle));
    end
    open_misses = 0;
    for (int i = 0; i < 200; i++) begin
      @(posedge clk);
      if (host_rwd_ready !== 1'b1 || host_birsp_ready !== 1'b1 || host_req_ready !== 1'b0 || bist_done !== 1'b0) begin
        open_misses++;
        if (open_misses <= 3) begin
          fail($sformatf("cycle %0d: BIST requested with a snoop outstanding: rwd_ready %b birsp_ready %b (both expected 1), req_ready %b (expected 0), bist_done %b (expected 0)",
                         cycle, host_rwd_ready, host_birsp_ready, host_req_ready, bist_done));
        end
      end
    end
    reg_expect(REG_STATUS, 32'h0000_01FF, 32'h0000_0019, "BIST requested with one snoop outstanding");
    late = push_read(fresh_address(0));

    // the write-back and BIRsp get in while the channel write port of the line is held
    @(posedge clk);
    wr_stall[slice] <= 1'b1;
    writeback = push_write(line_a, random.line(), partial_enables());
    wait_done(writeback, 500);
    send_birsp(4'd0, 2'd3, response);
    count++;
    wait_snoop_count(count, value);
    waited = 0;
    while ((host_rwd_ready === 1'b1 || host_birsp_ready === 1'b1) && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (host_rwd_ready === 1'b1 || host_birsp_ready === 1'b1) begin
      fail($sformatf("cycle %0d: host_rwd_ready %b host_birsp_ready %b still high 100 cycles after the SNP_DONE count showed the tracker empty during a BIST drain",
                     cycle, host_rwd_ready, host_birsp_ready));
    end

    // more starts while BIST is requested, from the pin, BIST_CTRL and the TAP; the run can't begin while
    // the line's write-back is held, so bist_done stays low for longer than a whole run
    early_done = 0;
    fork
      begin
        @(posedge clk);
        bist_mode <= 1'b1;
        wait_cycles(4);
        bist_start <= 1'b1;
        wait_cycles(8);
        bist_start <= 1'b0;
        reg_write(REG_BIST_CTRL, 32'h1);
        tap_shift(1, 4, {60'd0, IR_MBIST}, data_out);
        tap_shift(0, 48, 64'd1, data_out);
      end
      begin
        for (int i = 0; i < 4300; i++) begin
          @(posedge clk);
          if (bist_done === 1'b1 || host_rwd_ready === 1'b1 || host_req_ready === 1'b1 || host_birsp_ready === 1'b1)
          begin
            early_done++;
            if (early_done <= 3) begin
              fail($sformatf("cycle %0d: ch%0d write of dirty line %h held: bist_done %b (expected 0), host readies req %b rwd %b birsp %b (expected 0)",
                             cycle, slice, line_a, bist_done, host_req_ready, host_rwd_ready, host_birsp_ready));
            end
          end
        end
      end
    join
    reg_expect(REG_BIST_STATUS, 32'h7, 32'h1, "BIST busy while a dirty line's write-back is held");
    @(posedge clk);
    wr_stall[slice] <= 1'b0;
    written_at = -1;
    waited = 0;
    while (written_at < 0 && waited < 300) begin
      @(posedge clk);
      waited++;
      if (m.lines[line_a].written_by(cycle + 1) >= m.lines[line_a].writes.size()) begin
        written_at = cycle;
      end
    end
    if (written_at < 0) begin
      fail($sformatf("cycle %0d: line %h not written to ch%0d within 300 cycles of releasing its write port", cycle,
                     line_a, slice));
    end

    // a start while the run goes on is ignored too
    fork
      begin
        wait_cycles(300);
        bist_start <= 1'b0;
        reg_write(REG_BIST_CTRL, 32'h1);
        @(posedge clk);
        bist_start <= 1'b1;
        wait_cycles(8);
        bist_start <= 1'b0;
      end
      wait_bist_done();
    join
    if (bist_fail !== 1'b0) begin
      fail($sformatf("cycle %0d: bist_fail %b after BIST with a snoop outstanding at its start", cycle, bist_fail));
    end
    if (m.outstanding() != 0 || late.accepted >= 0) begin
      fail($sformatf("cycle %0d: after BIST %0d requests unanswered, MemRd sent after the start accepted %0d", cycle,
                     m.outstanding(), late.accepted));
    end
    check_channel_holds_last("after BIST with a snoop outstanding at its start");
    for (int i = 0; i < 8; i++) begin
      wait_cycles(200);
      reg_expect(REG_STATUS, 32'hF, 32'hA, "BIST done and not started again by the starts sent while it was busy");
    end
    bist_mode <= 1'b0;
    host_abort = 1;
    wait_cycles(2);
    host_abort = 0;
    core_reset(16);
    wait_host_ready();
    reg_expect(REG_STATUS, 32'hF, 32'h0, "STATUS after the core reset that ends BIST");
  endtask

  task automatic run_bist();
    bist_run(0, 0, '0);
    mixed_traffic(10);
    traffic_on = 1;
    wait_cycles(300);
    traffic_on = 0;
    wait_quiet();
    bist_run(1, 0, '0);
    bist_run(2, 0, '0);
    bist_with_snoop();
    mixed_traffic(10);
    traffic_on = 1;
    wait_cycles(300);
    traffic_on = 0;
    wait_quiet();
  endtask

  task automatic run_bist_fault();
    string pattern;
    logic [44:0] expected;
    logic [63:0] data_out;
    int slice;
    expected = '0;
    slice = -1;
    // u_sliceN: all nine macros of slice N; u_sliceN.u_buffer.u_valid_sram: its byte-valid macro alone
    if ($value$plusargs("sram_fault=%s", pattern)) begin
      for (int s = 0; s < 4; s++) begin
        if (pattern == $sformatf("u_slice%0d", s)) begin
          slice = s;
          for (int i = 0; i < SLICE_MACROS; i++) begin
            expected[TOP_MACROS + SLICE_MACROS * s + i] = 1'b1;
          end
        end
        if (pattern == $sformatf("u_slice%0d.u_buffer.u_valid_sram", s)) begin
          slice = s;
          expected[TOP_MACROS + SLICE_MACROS * s + 8] = 1'b1;
        end
      end
    end
    if (slice < 0) begin
      fail("bist_fault: +sram_fault=u_sliceN or u_sliceN.u_buffer.u_valid_sram is needed to know the expected fail bits");
      return;
    end
    @(posedge clk);
    bist_mode <= 1'b1;
    wait_cycles(4);
    bist_start <= 1'b1;
    wait_cycles(8);
    bist_start <= 1'b0;
    wait_bist_done();
    if (bist_fail !== 1'b1) begin
      fail($sformatf("cycle %0d: bist_fail %b with +sram_fault=%s", cycle, bist_fail, pattern));
    end
    reg_expect(REG_BIST_FAIL_LO, 32'hFFFF_FFFF, expected[31:0], "BIST_FAIL_LO with a stuck bit");
    reg_expect(REG_BIST_FAIL_HI, 32'hFFFF_FFFF, {19'd0, expected[44:32]}, "BIST_FAIL_HI with a stuck bit");
    tap_shift(1, 4, {60'd0, IR_MBIST}, data_out);
    tap_shift(0, 48, 64'd0, data_out);
    if (data_out[47:0] !== {expected, 3'b110}) begin
      fail($sformatf("cycle %0d: TAP MBIST capture %h, expected %h", cycle, data_out[47:0], {expected, 3'b110}));
    end
    bist_mode <= 1'b0;
  endtask

  // a TAP MBIST start whose Update-DR comes while rst_n is low is ignored
  task automatic tap_start_in_core_reset(int after_update);
    logic [63:0] data_out;
    tap_reset();
    tap_shift(1, 4, {60'd0, IR_MBIST}, data_out);
    @(posedge clk);
    rst_n <= 1'b0;
    wait_cycles(RESET_LAG);
    m.core_reset(cycle);
    wait_cycles(20);
    tap_shift(0, 48, 64'd1, data_out);
    wait_cycles(after_update);
    @(posedge clk);
    rst_n <= 1'b1;
    wait_host_ready();
    wait_cycles(400);
    reg_expect(REG_STATUS, 32'hF, 32'h0,
               $sformatf("no BIST from a TAP start updated about %0d cycles before the end of a core reset", after_update));
    if (host_req_ready !== 1'b1 || host_rwd_ready !== 1'b1) begin
      fail($sformatf("cycle %0d: host ports closed (req %b rwd %b) after a TAP start updated during a core reset", cycle,
                     host_req_ready, host_rwd_ready));
    end
    tap_reset();
  endtask

  // Scan capture: with test_mode = 1 and scan_en = 0 every macro's read data is its registered write
  // data. Lines that wait in the read-return buffer while DRS is held are read out after the last buffer
  // write, so their DRS carries that register's content instead of the stored line.
  task automatic scan_capture_case();
    host_request reads[$];
    int zero_lines;
    int buffered;

    wait_quiet();
    @(posedge clk);
    drs_stall <= 1'b1;
    test_mode = 1'b1;
    drs_capture = 1'b1;
    m.drs_captured.delete();
    wait_cycles(4);
    for (int i = 0; i < 8; i++) begin
      reads.push_back(push_read(fresh_address(i % 4)));
    end
    foreach (reads[i]) begin
      wait_accepted(reads[i], 500);
    end
    wait_cycles(200);
    @(posedge clk);
    drs_stall <= 1'b0;
    wait_cycles(100);
    zero_lines = 0;
    foreach (m.drs_captured[i]) begin
      if (m.drs_captured[i].data == '0 && m.drs_captured[i].tag == '0 && m.drs_captured[i].poison == 1'b0) begin
        zero_lines++;
      end
    end

    // at most the lines that the DRS skid took through the bypass before it filled keep other data
    if (m.drs_captured.size() != reads.size() || zero_lines < reads.size() - 3) begin
      fail($sformatf("cycle %0d scan capture: %0d DRS for %0d MemRd, %0d of them with the all-zero line, tag and poison that the read-return buffer's test bypass holds after its last write (expected at least %0d)",
                     cycle, m.drs_captured.size(), reads.size(), zero_lines, reads.size() - 3));
      foreach (m.drs_captured[i]) begin
        note($sformatf("scan capture DRS %0d: tag %h poison %b data words 7 to 0 %h", i, m.drs_captured[i].tag,
                       m.drs_captured[i].poison, m.drs_captured[i].data));
      end
    end else begin
      note($sformatf("scan capture: %0d of %0d DRS carried the test bypass's all-zero line", zero_lines, reads.size()));
    end
    test_mode = 1'b0;
    drs_capture = 1'b0;
    foreach (reads[i]) begin
      m.reads.delete(reads[i].tag);
    end
    core_reset(16);
    wait_host_ready();
  endtask

  task automatic run_control();
    logic [31:0] value;
    logic [63:0] data_out;
    logic [63:0] pattern;

    // register map
    reg_expect(REG_ID, 32'hFFFF_FFFF, 32'h4D45_5243, "ID");
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL reset value");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after reset");
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h3, 32'h0, "CTRL written 0");
    reg_write(REG_CTRL, 32'h3, OKAY, 4'h2);
    reg_expect(REG_CTRL, 32'h3, 32'h0, "CTRL under a strobe without byte 0");
    reg_write(REG_CTRL, 32'h2, OKAY, 4'h1);
    reg_expect(REG_CTRL, 32'h3, 32'h2, "CTRL crc_check alone");
    reg_write(REG_CTRL, 32'h3);
    reg_write(REG_ID, 32'h0, SLVERR);
    reg_expect(REG_ID, 32'hFFFF_FFFF, 32'h4D45_5243, "ID after a write");
    reg_read(16'h040, value, SLVERR);
    if (value !== 32'h0) begin
      fail($sformatf("cycle %0d: unmapped read returned %h", cycle, value));
    end
    reg_read(16'h3F0, value, SLVERR);
    reg_write(16'h044, 32'hFFFF_FFFF, SLVERR);
    reg_write(REG_SNP_DONE, 32'h0, SLVERR);
    reg_write(REG_BIST_STATUS, 32'h0, SLVERR);
    reg_write(REG_SNP_ADDR_LO, 32'hDEAD_BEEF);
    reg_expect(REG_SNP_ADDR_LO, 32'hFFFF_FFFF, 32'hDEAD_BEEF, "SNP_ADDR_LO");
    reg_write(REG_SNP_ADDR_HI, 32'hFFFF_FFFF);
    reg_expect(REG_SNP_ADDR_HI, 32'h0000_3FFF, 32'h3FFF, "SNP_ADDR_HI");
    reg_write(REG_SNP_ADDR_LO, 32'h1234_5678, OKAY, 4'h4);
    reg_expect(REG_SNP_ADDR_LO, 32'hFFFF_FFFF, 32'hDE34_BEEF, "SNP_ADDR_LO under strobe 0100");
    reg_expect(REG_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, "BIST_STATUS idle");
    reg_expect(REG_BIST_FAIL_LO, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL_LO idle");
    reg_expect(REG_BIST_FAIL_HI, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL_HI idle");
    reg_expect(REG_SNP_DONE, 32'hFFFF_FFFF, 32'h0, "SNP_DONE idle");
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        reg_expect(REG_ERRCNT + 16'(16 * s + 4 * k), 32'hFFFF_FFFF, 32'h0, "ERRCNT after reset");
      end
    end

    // TAP: IDCODE from Test-Logic-Reset, IR capture, BYPASS, unused codes, MBIST capture without a start
    tap_reset();
    tap_expect_idcode("after Test-Logic-Reset");
    tap_shift(1, 4, {60'd0, IR_BYPASS}, data_out);
    if (data_out[3:0] !== 4'b0001) begin
      fail($sformatf("cycle %0d TAP: IR capture %b, expected 0001", cycle, data_out[3:0]));
    end
    pattern = 64'h0000_00C3_5A96_1E2D;
    tap_shift(0, 40, pattern, data_out);
    if (data_out[39:0] !== {pattern[38:0], 1'b0}) begin
      fail($sformatf("cycle %0d TAP BYPASS: shifted out %h, expected %h", cycle, data_out[39:0],
                     {pattern[38:0], 1'b0}));
    end
    tap_shift(1, 4, {60'd0, 4'b0101}, data_out);
    tap_shift(0, 40, pattern, data_out);
    if (data_out[39:0] !== {pattern[38:0], 1'b0}) begin
      fail($sformatf("cycle %0d TAP code 0101: shifted out %h, expected BYPASS %h", cycle, data_out[39:0],
                     {pattern[38:0], 1'b0}));
    end
    tap_shift(1, 4, {60'd0, IR_IDCODE}, data_out);
    tap_expect_idcode("with IDCODE loaded");
    tap_shift(1, 4, {60'd0, IR_MBIST}, data_out);
    tap_shift(0, 48, 64'd0, data_out);
    if (data_out[47:0] !== 48'd0) begin
      fail($sformatf("cycle %0d TAP MBIST capture before any start: %h", cycle, data_out[47:0]));
    end
    reg_expect(REG_BIST_STATUS, 32'h7, 32'h0, "no BIST started by an MBIST update with bit 0 clear");
    tap_reset();
    tap_start_in_core_reset(20);
    tap_start_in_core_reset(200);

    // AXI4-Lite after core resets released on both divider phases
    for (int phase = 0; phase < 2; phase++) begin
      for (int i = 0; i < 2; i++) begin
        core_reset(16 + i, phase);
        wait_host_ready();
        reg_expect(REG_ID, 32'hFFFF_FFFF, 32'h4D45_5243, $sformatf("ID after a core reset, phase %0d", phase));
        reg_write(REG_CTRL, {30'd0, 2'(i + 1)});
        reg_expect(REG_CTRL, 32'h3, {30'd0, 2'(i + 1)}, $sformatf("CTRL after a core reset, phase %0d", phase));
        reg_write(REG_SNP_ADDR_LO, 32'h0F0F_0000 + 32'(phase));
        reg_expect(REG_SNP_ADDR_LO, 32'hFFFF_FFFF, 32'h0F0F_0000 + 32'(phase), "SNP_ADDR_LO after a core reset");
      end
    end
    set_ctrl(1, 1);
    mixed_traffic(20);
    traffic_on = 1;
    wait_cycles(300);
    traffic_on = 0;
    wait_quiet();
    scan_capture_case();
    mixed_traffic(20);
    traffic_on = 1;
    wait_cycles(300);
    traffic_on = 0;
    wait_quiet();
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // progress: no request waits without bound while the engine serves later ones

  // Bounds, each well above what the rules need. A MemRd waits for the fills ahead of it in its slice's read
  // lane (14 entries of two beats each), about 45 cycles with reads returned within 6. A whole dirty line
  // waits for the write-backs ahead of it, at most the 38 busy lines at which its slice stops retiring, two
  // beats each. A MemFlush waits for one such write-back, here behind random stalls of every port.
  localparam int READ_BOUND = 200;
  localparam int WRITEBACK_BOUND = 1000;
  localparam int FLUSH_BOUND = 2000;

  int read_bound;
  int writeback_bound;
  int flush_bound;

  // A MemRd is served by its DRS and a MemFlush by its NDR. A MemWr is served by the first channel write
  // of its line that holds it, both beats taken, as the channel model sees it.
  function automatic longint served_at(host_request request);
    line_record record;
    int need;
    longint first;
    if (!request.write) begin
      return request.done_cycle;
    end
    if (request.accepted < 0 || !m.lines.exists(request.address)) begin
      return -1;
    end
    record = m.lines[request.address];
    need = record.accepted_before(request.accepted + 1);
    first = -1;
    foreach (record.written[i]) begin
      if (record.written[i].k >= need && (first < 0 || record.written[i].cycle < first)) begin
        first = record.written[i].cycle;
      end
    end
    return first;
  endfunction

  function automatic int progress_kind(host_request request);
    if (request.write) begin
      return 1;
    end
    return (request.opcode == OP_MEM_FLUSH) ? 2 : 0;
  endfunction

  function automatic int progress_bound(host_request request);
    case (progress_kind(request))
      0: return read_bound;
      1: return writeback_bound;
      default: return flush_bound;
    endcase
  endfunction

  function automatic void report_overdue(host_request request);
    int kind;
    int later;
    string shape;
    kind = progress_kind(request);
    shape = "partial";
    if (request.enables == ALL_BYTES) begin
      shape = "whole";
    end
    later = 0;
    foreach (progress_requests[i]) begin
      if (progress_kind(progress_requests[i]) == kind && progress_requests[i].accepted > request.accepted &&
          served_at(progress_requests[i]) >= 0) begin
        later++;
      end
    end
    case (kind)
      0: fail($sformatf("cycle %0d: MemRd tag %h to line %h, accepted at cycle %0d, has no DRS after %0d cycles, while %0d MemRd accepted after it were answered",
                        cycle, request.tag, request.address, request.accepted, read_bound, later), "read overdue");
      1: fail($sformatf("cycle %0d: line %h, written by MemWr tag %h (be %s) at cycle %0d, not written back to ch%0d after %0d cycles, while %0d lines written after it were",
                        cycle, request.address, request.tag, shape, request.accepted, request.address[1:0], writeback_bound, later), "write-back overdue");
      default: fail($sformatf("cycle %0d: MemFlush tag %h to line %h, accepted at cycle %0d, has no NDR after %0d cycles, while %0d MemFlush accepted after it were answered",
                              cycle, request.tag, request.address, request.accepted, flush_bound, later),
                    "flush overdue");
    endcase
  endfunction

  // a request past its bound is reported once, as soon as it passes it
  always @(posedge clk) begin
    host_request waiting[$];
    waiting.delete();
    foreach (progress_waiting[i]) begin
      host_request request;
      request = progress_waiting[i];
      if (progress_bound(request) > 0 && served_at(request) < 0) begin
        if (!request.overdue && request.accepted >= 0 && cycle - request.accepted > progress_bound(request)) begin
          request.overdue = 1;
          report_overdue(request);
        end
        waiting.push_back(request);
      end
    end
    progress_waiting = waiting;
  end

  // slowest request of each kind in one case, once every one has been served
  task automatic progress_figures(string name, int limit = 20000);
    string kinds[3];
    int bounds[3];
    int count[3];
    int over[3];
    longint worst[3];
    host_request slowest[3];
    int waited;

    kinds = '{"read", "writeback", "flush"};
    bounds = '{read_bound, writeback_bound, flush_bound};
    waited = 0;
    while (progress_waiting.size() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    for (int k = 0; k < 3; k++) begin
      count[k] = 0;
      over[k] = 0;
      worst[k] = -1;
      slowest[k] = null;
    end
    foreach (progress_requests[i]) begin
      host_request request;
      int kind;
      longint wait_cycles_of;
      request = progress_requests[i];
      kind = progress_kind(request);
      if (bounds[kind] > 0) begin
        count[kind]++;
        if (served_at(request) < 0) begin
          fail($sformatf("cycle %0d progress %s: %s of tag %h to line %h (accepted at cycle %0d) still not done %0d cycles after the traffic stopped",
                         cycle, name, kinds[kind], request.tag, request.address, request.accepted, limit));
        end else begin
          wait_cycles_of = served_at(request) - request.accepted;
          if (wait_cycles_of > bounds[kind]) begin
            over[kind]++;
          end
          if (wait_cycles_of > worst[kind]) begin
            worst[kind] = wait_cycles_of;
            slowest[kind] = request;
          end
        end
      end
    end
    for (int k = 0; k < 3; k++) begin
      if (count[k] > 0 && slowest[k] != null) begin
        $display("FIGURE progress_%s_%s_worst_cycles %0d", name, kinds[k], worst[k]);
        note($sformatf("progress %s: %0d %s waits, the slowest %0d cycles (tag %h, line %h, accepted at cycle %0d), %0d over the bound of %0d",
                       name, count[k], kinds[k], worst[k], slowest[k].tag, slowest[k].address, slowest[k].accepted,
                       over[k], bounds[k]));
      end
    end
    progress_requests.delete();
    progress_waiting.delete();
  endtask

  // a line that no request has touched
  function automatic logic [45:0] new_line(int slice);
    logic [45:0] address;
    do begin
      address = {4'hA, 40'(random.next()), 2'(slice)};
    end while (m.lines.exists(address));
    return address;
  endfunction

  // one MemRd to a new line of one slice offered in every cycle, every channel returning reads 1 to 6
  // cycles after the command
  task automatic progress_reads(int slice, int cycles);
    int latency;
    wait_quiet();
    latency = channel_latency_min;
    channel_latency_min = 1;
    channel_latency_max = 6;
    read_bound = READ_BOUND;
    progress_on = 1;
    repeat (cycles) begin
      @(posedge clk);
      while (m.req_queue.size() < 2) begin
        void'(push_read(new_line(slice)));
      end
    end
    progress_on = 0;
    wait_quiet();
    progress_figures($sformatf("reads_slice%0d", slice));
    read_bound = 0;
    channel_latency_min = latency;
    channel_latency_max = latency;
  endtask

  // one MemWr to a new line of one slice in the given share of cycles, either whole or partial and so
  // whole only after its fill, every channel returning reads at the given latency
  task automatic progress_writes(int slice, int cycles, int percent, bit whole, int latency);
    int saved;
    string shape;
    logic [45:0] address;
    logic [511:0] data;
    logic [63:0] enables;
    wait_quiet();
    saved = channel_latency_min;
    channel_latency_min = latency;
    channel_latency_max = latency;
    writeback_bound = WRITEBACK_BOUND;
    progress_on = 1;
    repeat (cycles) begin
      @(posedge clk);
      if (m.rwd_queue.size() < 2 && random.chance(percent)) begin
        address = new_line(slice);
        data = random.line();
        enables = whole ? ALL_BYTES : partial_enables();
        void'(push_write(address, data, enables));
      end
    end
    progress_on = 0;
    wait_quiet();
    shape = "partial";
    if (whole) begin
      shape = "whole";
    end
    progress_figures($sformatf("%s_writes_slice%0d_latency%0d", shape, slice, latency));
    writeback_bound = 0;
    channel_latency_min = saved;
    channel_latency_max = saved;
  endtask

  // random reads, writes and flushes over 1,024 lines of one slice, with random stalls of every port
  task automatic progress_flushes(int slice, int cycles);
    logic [45:0] address;
    logic [511:0] data;
    logic [63:0] enables;
    bit poison;
    bit stall;
    wait_quiet();
    beat_gaps = 1;
    flush_bound = FLUSH_BOUND;
    progress_on = 1;
    for (int step = 0; step < cycles; step++) begin
      bit window;
      @(posedge clk);
      if (m.req_queue.size() < 2 && random.chance(60)) begin
        if (random.chance(17)) begin
          void'(push_flush(pool_address(slice, 1024)));
        end else begin
          void'(push_read(pool_address(slice, 1024)));
        end
      end
      if (m.rwd_queue.size() < 2 && random.chance(50)) begin
        address = pool_address(slice, 1024);
        data = random.line();
        enables = random.chance(25) ? ALL_BYTES : partial_enables();
        poison = random.chance(5);
        void'(push_write(address, data, enables, poison));
      end
      window = (step % 500) >= 400 && (step % 500) < 448;
      for (int n = 0; n < 4; n++) begin
        stall = random.chance(15);
        cmd_stall[n] <= window || stall;
        stall = random.chance(25);
        wr_stall[n] <= window || stall;
      end
      stall = random.chance(30);
      drs_stall <= (step % 700 >= 600) || stall;
      stall = random.chance(30);
      ndr_stall <= (step % 900 >= 820) || stall;
    end
    progress_on = 0;
    @(posedge clk);
    for (int n = 0; n < 4; n++) begin
      cmd_stall[n] <= 1'b0;
      wr_stall[n] <= 1'b0;
    end
    drs_stall <= 1'b0;
    ndr_stall <= 1'b0;
    beat_gaps = 0;
    wait_quiet();
    progress_figures($sformatf("mixed_slice%0d_latency%0d", slice, channel_latency_min));
    flush_bound = 0;
  endtask

  // One MemRd offered a cycle to eight lines of one slice that are whole in its buffer. Each read can
  // issue as soon as it arrives, so the read lane stays full of ready reads and refills at the rate it
  // issues them, two cycles a line. A read then waits only for the other 13 entries of its lane.
  task automatic progress_hits(int slice, int cycles);
    logic [45:0] lines[8];
    wait_quiet();
    foreach (lines[i]) begin
      lines[i] = new_line(slice);
      void'(push_read(lines[i]));
    end
    wait_quiet();
    read_bound = READ_BOUND;
    progress_on = 1;
    repeat (cycles) begin
      @(posedge clk);
      while (m.req_queue.size() < 2) begin
        void'(push_read(lines[random.below(8)]));
      end
    end
    progress_on = 0;
    wait_quiet();
    progress_figures($sformatf("hit_reads_slice%0d", slice));
    read_bound = 0;
  endtask

  // One MemRd offered a cycle to new lines of the four slices in turn, with host_drs_ready held low at
  // first so that the read-return buffer fills. From then on lines reach the buffer as fast as DRS drains
  // them, so the backlog stays and every read waits about one round of the 128 lines. One slice alone
  // returns a line every two cycles and can't keep the backlog. A read accepted in the stall also waits
  // for the stall, so the bound is widened by its length.
  task automatic progress_returns(int stall, int cycles);
    int latency;
    int slice;
    wait_quiet();
    latency = channel_latency_min;
    channel_latency_min = 1;
    channel_latency_max = 6;
    read_bound = READ_BOUND + stall;
    progress_on = 1;
    slice = 0;
    drs_stall <= 1'b1;
    for (int step = 0; step < stall + cycles; step++) begin
      @(posedge clk);
      if (step == stall) begin
        drs_stall <= 1'b0;
      end
      while (m.req_queue.size() < 2) begin
        void'(push_read(new_line(slice)));
        slice = (slice + 1) % 4;
      end
    end
    progress_on = 0;
    wait_quiet();
    progress_figures($sformatf("returns_stall%0d", stall));
    read_bound = 0;
    channel_latency_min = latency;
    channel_latency_max = latency;
  endtask

  // One MemFlush offered a cycle to new lines of one slice, with host_ndr_ready low in about half the
  // cycles. A flush of a line that the buffer doesn't hold is complete at once, so the read lane fills
  // with flushes that wait only for their turn at the completion port. The stream runs longer than
  // FLUSH_BOUND, so that a flush held back for the whole stream is reported.
  task automatic progress_completions(int slice, int cycles);
    bit stall;
    wait_quiet();
    flush_bound = FLUSH_BOUND;
    progress_on = 1;
    repeat (cycles) begin
      @(posedge clk);
      while (m.req_queue.size() < 2) begin
        void'(push_flush(new_line(slice)));
      end
      stall = random.chance(50);
      ndr_stall <= stall;
    end
    progress_on = 0;
    @(posedge clk);
    ndr_stall <= 1'b0;
    wait_quiet();
    progress_figures($sformatf("flushes_slice%0d", slice));
    flush_bound = 0;
  endtask

  task automatic run_progress();
    int slice;
    slice = seed % 4;
    progress_reads(slice, 3000);
    progress_writes((slice + 1) % 4, 5000, 100, 1, channel_latency_min);
    progress_writes((slice + 2) % 4, 5000, 40, 0, channel_latency_min);
    progress_writes((slice + 3) % 4, 5000, 40, 0, 2);
    progress_flushes((slice + 3) % 4, 6000);
    progress_flushes(slice, 6000);
    progress_hits((slice + 1) % 4, 1000);
    progress_returns(150, 1500);
    progress_completions((slice + 3) % 4, 3000);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // tap_reset: trst_n after an MBIST Update-DR, before the core has seen the request

  // MBIST DR scan with bit 0 = start up to Update-DR. tck then stops after its falling edge, which comes
  // 0.1 ns after a rising edge of clk, and trst_n is low for 2 ns from offset_ns after that edge, so with
  // offset_ns below 1.0 no clk edge lies between the update and the reset.
  task automatic tap_update_then_trst(bit start, real offset_ns);
    logic [63:0] data_out;
    logic ignored;

    tap_reset();
    tap_shift(1, 4, {60'd0, IR_MBIST}, data_out);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < 48; i++) begin
      tap_step(i == 47, (i == 0) ? start : 1'b0, ignored);
    end
    tap_step(1'b1, 1'b0, ignored);
    tck_held = 1;

    // falling edge in Update-DR, then trst_n with tck stopped and tms high
    #12.0;
    @(posedge clk);
    #0.1;
    tck = 1'b0;
    #(offset_ns);
    trst_n = 1'b0;
    #2.0;
    trst_n = 1'b1;
    #20.0;
    tck_held = 0;
  endtask

  // a start requested through the TAP runs as after any start: drain, run, done without a fault
  task automatic expect_tap_start_runs(string what, inout int ran);
    logic [31:0] status;
    logic [31:0] bist_status;
    int waited;
    bit closed;

    waited = 0;
    closed = 0;
    while (bist_done !== 1'b1 && waited < 6000) begin
      @(posedge clk);
      waited++;
      if (host_req_ready === 1'b0) begin
        closed = 1;
      end
    end
    reg_read(REG_STATUS, status);
    reg_read(REG_BIST_STATUS, bist_status);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0 || !closed || status[3:0] !== 4'b1010 || bist_status[2:0] !== 3'b010)
    begin
      fail($sformatf("cycle %0d: MBIST start updated on tck, %s: %0d cycles later bist_done %b bist_fail %b, host_req_ready %s, STATUS %h, BIST_STATUS %h; a start requested before trst_n must run",
                     cycle, what, waited, bist_done, bist_fail, closed ? "fell" : "stayed high", status,
                     bist_status));
    end else begin
      ran++;
      note($sformatf("TAP start with %s: bist_done %0d cycles after the reset, no fault", what, waited));
    end
    core_reset(16);
    wait_host_ready();
    reg_expect(REG_STATUS, 32'hF, 32'h0, $sformatf("STATUS after the core reset that follows the start with %s", what));
  endtask

  // no BIST: the host ports stay open and STATUS and BIST_STATUS stay 0
  task automatic expect_no_bist(string what);
    int misses;
    misses = 0;
    for (int i = 0; i < 1000; i++) begin
      @(posedge clk);
      if (host_req_ready !== 1'b1 || bist_done !== 1'b0) begin
        misses++;
        if (misses == 1) begin
          fail($sformatf("cycle %0d: %s started BIST (host_req_ready %b bist_done %b)", cycle, what, host_req_ready,
                         bist_done));
        end
      end
    end
    reg_expect(REG_STATUS, 32'hF, 32'h0, $sformatf("STATUS after %s", what));
    reg_expect(REG_BIST_STATUS, 32'h7, 32'h0, $sformatf("BIST_STATUS after %s", what));
  endtask

  task automatic run_tap_reset();
    real offsets[7];
    logic [63:0] data_out;
    int ran;

    // trst_n alone never starts BIST: after an update with bit 0 clear, in Run-Test/Idle with MBIST loaded,
    // and in an MBIST scan that has shifted bit 0 = 1 in without its update
    tap_update_then_trst(1'b0, 0.5);
    expect_no_bist("trst_n 0.5 ns after an MBIST update with bit 0 clear");
    tap_reset();
    tap_shift(1, 4, {60'd0, IR_MBIST}, data_out);
    tck_run = 0;
    #100.0;
    tms = 1'b1;
    trst_n = 1'b0;
    #30.0;
    trst_n = 1'b1;
    #30.0;
    tck_run = 1;
    expect_no_bist("trst_n with tck stopped in Run-Test/Idle and MBIST loaded");
    tap_reset();
    tap_shift(1, 4, {60'd0, IR_MBIST}, data_out);
    fork
      tap_shift(0, 48, 64'd1, data_out);
      begin
        repeat (30) @(posedge tck);
        tap_abort = 1;
        @(negedge tck);
        trst_n = 1'b0;
        repeat (2) @(negedge tck);
        tms = 1'b1;
        trst_n = 1'b1;
      end
    join
    tap_abort = 0;
    expect_no_bist("trst_n of two tck cycles in an MBIST scan with bit 0 = 1 shifted in");
    tap_step(1'b0, 1'b0, data_out[0]);
    tap_expect_idcode("after trst_n in an MBIST scan");

    // clk edges between the update and trst_n
    ran = 0;
    tap_update_then_trst(1'b1, 30.0);
    expect_tap_start_runs("trst_n 30 ns after the update edge", ran);

    // no clk edge between them
    offsets = '{0.3, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9};
    ran = 0;
    foreach (offsets[i]) begin
      tap_update_then_trst(1'b1, offsets[i]);
      expect_tap_start_runs($sformatf("trst_n %0.1f ns after the update edge, no clk edge between", offsets[i]), ran);
    end
    $display("FIGURE tap_starts_run_after_early_trst %0d", ran);
    note($sformatf("BIST ran after %0d of the 7 TAP starts followed by trst_n before a clk edge", ran));
    tap_reset();
  endtask

  // the design's own assertions are left off until its first reset has acted
  initial begin
    $assertoff;
    m = new();
    merc_model::model = m;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    random = new(64'(seed) * 64'h1000_0001 + 64'h77);
    read_tag = 16'h0;
    update_tag = 16'h8000;
    watchdog_limit = 200000;
    channel_latency_min = 24;
    if ($value$plusargs("ch_latency=%d", channel_latency_min) && channel_latency_min < 2) begin
      channel_latency_min = 2;
    end
    channel_latency_max = channel_latency_min;
    tck_held = 0;
    progress_on = 0;
    read_bound = 0;
    writeback_bound = 0;
    flush_bound = 0;
    axi_abort = 0;
    tap_abort = 0;
    auto_birsp = 0;
    traffic_on = 0;
    x_check_core = 0;
    x_check_axi = 0;
    x_check_tap = 0;
    rst_low_cycles = 0;
    axi_rst_low_cycles = 0;
    reset_acted = 1'b0;
    flush_pending = 4'b1111;
    flush_acked = 4'b0000;
    measuring = 0;
    req_stalls = 0;
    rwd_stalls = 0;
    read_count = 0;
    write_count = 0;
    traffic_kind = TRAFFIC_ROTATE;
    traffic_pool = 0;
    read_percent = 0;
    write_percent = 0;
    flush_percent = 0;
    full_write_percent = 0;
    poison_percent = 0;
    hot_percent = 0;
    auto_writeback_percent = 0;
    birsp_delay_max = 0;
    for (int n = 0; n < 4; n++) begin
      wr_beats_taken[n] = 0;
      read_order[n] = 0;
      write_order[n] = 0;
      req_stalls_by_slice[n] = 0;
      rwd_stalls_by_slice[n] = 0;
      most_reads_out[n] = 0;
      most_updates_out[n] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      hot_lines[i] = '0;
    end
    $display("NOTE run %s, seed %0d", test_name, seed);
    model_self_test();
    if (test_name == "model") begin
      finish_run();
    end
    start_up();
    case (test_name)
      "workload": run_workload();
      "rotation": run_rotation();
      "stalls": run_stalls();
      "buffer_full": run_buffer_full();
      "errors": run_errors();
      "snoops": run_snoops();
      // the bench list has room for twelve runs, so progress opens the ordering run and tap_reset the resets run
      "ordering": begin
        run_progress();
        flush_behind_writeback_every_line();
        run_ordering();
      end
      "resets": begin
        run_tap_reset();
        run_resets();
      end
      "bist": run_bist();
      "bist_fault": run_bist_fault();
      "control": run_control();
      "progress": run_progress();
      "tap_reset": run_tap_reset();
      "model": begin
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    wait_quiet();
    wait_cycles(300);
    check_channel_holds_last("at the end of the run");
    end_checks();
    finish_run();
  end

endmodule

// Memory BIST on the routed netlists of merc_top and its slices, started from the pins, the TAP or AXI4-Lite
`timescale 1ps/1ps
module merc_bist_netlist_tb;
  import merc_pkg::*;

  localparam int TCK_HALF = 10000;
  localparam int RESET_CYCLES = 16;
  localparam int TRST_CYCLES = 2;

  // The core clock is 1,111 ps. A shorter period (+clk_period_ps) serves only to show that timing
  // violations are caught.
  int clk_period = 1111;
  int clk_high;
  int clk_low;

  // The AXI4-Lite master runs on axi_clk as it arrives at the pin: it drives 300 ps after a rising edge (the
  // input budget allows 0 to 1,000 ps) and samples 150 ps before the next one.
  localparam int AXI_DRIVE = 300;
  int axi_sample;

  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_BIST_CTRL = 16'h0300;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0304;
  localparam logic [15:0] ADDR_BIST_FAIL_LO = 16'h0308;
  localparam logic [15:0] ADDR_BIST_FAIL_HI = 16'h030C;
  localparam logic [1:0] OKAY = 2'd0;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [31:0] IDCODE = 32'h1000_0001;
  localparam int MBIST_BITS = 48;

  // clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic rst_axi_n = 1'b1;
  logic tck = 1'b0;
  // the chip asserts every reset from power-up (Resets in the integration notes)
  logic trst_n = 1'b0;

  // M2S Req
  logic host_req_valid = 1'b0;
  logic host_req_ready;
  logic host_req_opcode = 1'b0;
  logic [HOST_ADDR_W-1:0] host_req_addr = '0;
  logic [TAG_W-1:0] host_req_tag = '0;

  // M2S RwD
  logic host_rwd_valid = 1'b0;
  logic host_rwd_ready;
  logic [HOST_ADDR_W-1:0] host_rwd_addr = '0;
  logic [TAG_W-1:0] host_rwd_tag = '0;
  logic [LINE_W-1:0] host_rwd_data = '0;
  logic [BE_W-1:0] host_rwd_be = '0;
  logic host_rwd_poison = 1'b0;

  // S2M DRS
  logic host_drs_valid;
  logic host_drs_ready = 1'b1;
  logic [TAG_W-1:0] host_drs_tag;
  logic [LINE_W-1:0] host_drs_data;
  logic host_drs_poison;

  // S2M NDR
  logic host_ndr_valid;
  logic host_ndr_ready = 1'b1;
  logic [TAG_W-1:0] host_ndr_tag;
  logic host_ndr_opcode;

  // S2M BISnp
  logic host_bisnp_valid;
  logic host_bisnp_ready = 1'b1;
  logic [HOST_ADDR_W-1:0] host_bisnp_addr;
  logic [SNOOP_ID_W-1:0] host_bisnp_id;
  logic host_bisnp_opcode;

  // M2S BIRsp
  logic host_birsp_valid = 1'b0;
  logic host_birsp_ready;
  logic [SNOOP_ID_W-1:0] host_birsp_id = '0;
  logic [1:0] host_birsp_opcode = '0;

  // channels
  logic ch0_cmd_valid;
  logic ch0_cmd_ready = 1'b1;
  logic ch0_cmd_write;
  logic [LINE_ADDR_W-1:0] ch0_cmd_addr;
  logic ch0_wr_valid;
  logic ch0_wr_ready = 1'b1;
  logic [BEAT_W-1:0] ch0_wr_data;
  logic ch0_rd_valid = 1'b0;
  logic [BEAT_W-1:0] ch0_rd_data = '0;
  logic ch0_flush_req;
  logic ch0_flush_ack = 1'b0;

  logic ch1_cmd_valid;
  logic ch1_cmd_ready = 1'b1;
  logic ch1_cmd_write;
  logic [LINE_ADDR_W-1:0] ch1_cmd_addr;
  logic ch1_wr_valid;
  logic ch1_wr_ready = 1'b1;
  logic [BEAT_W-1:0] ch1_wr_data;
  logic ch1_rd_valid = 1'b0;
  logic [BEAT_W-1:0] ch1_rd_data = '0;
  logic ch1_flush_req;
  logic ch1_flush_ack = 1'b0;

  logic ch2_cmd_valid;
  logic ch2_cmd_ready = 1'b1;
  logic ch2_cmd_write;
  logic [LINE_ADDR_W-1:0] ch2_cmd_addr;
  logic ch2_wr_valid;
  logic ch2_wr_ready = 1'b1;
  logic [BEAT_W-1:0] ch2_wr_data;
  logic ch2_rd_valid = 1'b0;
  logic [BEAT_W-1:0] ch2_rd_data = '0;
  logic ch2_flush_req;
  logic ch2_flush_ack = 1'b0;

  logic ch3_cmd_valid;
  logic ch3_cmd_ready = 1'b1;
  logic ch3_cmd_write;
  logic [LINE_ADDR_W-1:0] ch3_cmd_addr;
  logic ch3_wr_valid;
  logic ch3_wr_ready = 1'b1;
  logic [BEAT_W-1:0] ch3_wr_data;
  logic ch3_rd_valid = 1'b0;
  logic [BEAT_W-1:0] ch3_rd_data = '0;
  logic ch3_flush_req;
  logic ch3_flush_ack = 1'b0;

  // AXI4-Lite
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

  // scan, BIST and TAP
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

  merc_top dut (.*);

  initial begin
    void'($value$plusargs("clk_period_ps=%d", clk_period));
    clk_high = clk_period / 2;
    clk_low = clk_period - clk_high;
    axi_sample = 2 * clk_period - 150;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  always #TCK_HALF tck = ~tck;

  // Each channel controller answers the flush handshake one cycle later and otherwise stays quiet
  always @(posedge clk) begin
    ch0_flush_ack <= (ch0_flush_req === 1'b1);
    ch1_flush_ack <= (ch1_flush_req === 1'b1);
    ch2_flush_ack <= (ch2_flush_req === 1'b1);
    ch3_flush_ack <= (ch3_flush_req === 1'b1);
  end

  // run settings
  string entry = "pin";
  logic [ALL_MACROS-1:0] expected = '0;
  int watchdog_us = 40;
  int errors = 0;

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // +expect_fail=N,M,... lists the macros whose fail bits must be set, numbered as in the register map
  function automatic logic [ALL_MACROS-1:0] parse_list(string text);
    logic [ALL_MACROS-1:0] bits = '0;
    int value = 0;
    bit digits = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text[i] >= "0" && text[i] <= "9") begin
        value = value * 10 + (text[i] - "0");
        digits = 1;
      end else begin
        if (digits) begin
          if (value < ALL_MACROS) begin
            bits[value] = 1'b1;
          end else begin
            $fatal(1, "FAIL merc_bist_netlist_tb: macro %0d in +expect_fail is out of range", value);
          end
        end
        value = 0;
        digits = 0;
      end
    end
    return bits;
  endfunction

  function automatic string bit_list(logic [ALL_MACROS-1:0] bits);
    string text = "";
    if ($isunknown(bits)) begin
      return $sformatf("unknown (%b)", bits);
    end
    for (int m = 0; m < ALL_MACROS; m++) begin
      if (bits[m]) begin
        text = {text, (text == "") ? "" : ",", $sformatf("%0d", m)};
      end
    end
    return (text == "") ? "none" : text;
  endfunction

  function automatic string macro_name(int m);
    if (m < TOP_MACROS) begin
      return $sformatf("top read-return macro %0d", m);
    end
    if ((m - TOP_MACROS) % SLICE_MACROS == SLICE_MACROS - 1) begin
      return $sformatf("slice %0d byte-valid macro", (m - TOP_MACROS) / SLICE_MACROS);
    end
    return $sformatf("slice %0d data macro %0d", (m - TOP_MACROS) / SLICE_MACROS, (m - TOP_MACROS) % SLICE_MACROS);
  endfunction

  // AXI4-Lite master, one transfer at a time
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response,
                           output longint handshake);
    bit address_taken = 0;
    bit data_taken = 0;
    bit finished = 0;
    int cycles = 0;
    handshake = 0;
    @(posedge axi_clk);
    #(AXI_DRIVE);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    while (!finished) begin
      #(axi_sample - AXI_DRIVE);
      address_taken = axi_awvalid && (axi_awready === 1'b1);
      data_taken = axi_wvalid && (axi_wready === 1'b1);
      if (axi_bvalid === 1'b1) begin
        response = axi_bresp;
        finished = 1;
      end
      @(posedge axi_clk);

      // the write is complete at the edge that takes the later of address and data
      if ((address_taken || !axi_awvalid) && (data_taken || !axi_wvalid) && (address_taken || data_taken)) begin
        handshake = $time;
      end
      #(AXI_DRIVE);
      if (address_taken) axi_awvalid = 1'b0;
      if (data_taken) axi_wvalid = 1'b0;
      if (finished) axi_bready = 1'b0;
      cycles++;
      if (cycles > 64) begin
        check(0, $sformatf("AXI4-Lite write of 0x%04h got no response", address));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
        response = 2'bxx;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_taken = 0;
    bit finished = 0;
    int cycles = 0;
    @(posedge axi_clk);
    #(AXI_DRIVE);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    while (!finished) begin
      #(axi_sample - AXI_DRIVE);
      address_taken = axi_arvalid && (axi_arready === 1'b1);
      if (axi_rvalid === 1'b1) begin
        data = axi_rdata;
        response = axi_rresp;
        finished = 1;
      end
      @(posedge axi_clk);
      #(AXI_DRIVE);
      if (address_taken) axi_arvalid = 1'b0;
      if (finished) axi_rready = 1'b0;
      cycles++;
      if (cycles > 64) begin
        check(0, $sformatf("AXI4-Lite read of 0x%04h got no response", address));
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
        data = 'x;
        response = 2'bxx;
        return;
      end
    end
  endtask

  // TAP master: tms and tdi change on the falling edge of tck, tdo is sampled on the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // from Run-Test/Idle through Shift-IR or Shift-DR and Update back to Run-Test/Idle; bit 0 goes first
  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out, output longint update);
    logic sample;
    data_out = '0;
    tap_step(1'b1, 1'b0, sample);
    if (instruction) begin
      tap_step(1'b1, 1'b0, sample);
    end
    tap_step(1'b0, 1'b0, sample);
    tap_step(1'b0, 1'b0, sample);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], sample);
      data_out[i] = sample;
    end
    tap_step(1'b1, 1'b0, sample);
    update = $time;
    tap_step(1'b0, 1'b0, sample);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    longint update;
    tap_scan(1'b1, 4, {60'd0, code}, captured, update);
    check(captured[3:0] === 4'b0001, $sformatf("TAP: instruction register captured %b, not 0001", captured[3:0]));
  endtask

  // results seen at the pins, AXI4-Lite and the TAP
  logic [ALL_MACROS-1:0] axi_bits;
  logic [2:0] axi_status;
  logic [ALL_MACROS-1:0] tap_bits;
  logic [2:0] tap_status;
  logic [31:0] status_word;

  task automatic read_axi_result();
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] status;
    logic [1:0] response;
    axi_read(ADDR_BIST_STATUS, status, response);
    check(response === OKAY, $sformatf("AXI4-Lite: BIST_STATUS answered %b", response));
    axi_read(ADDR_BIST_FAIL_LO, low, response);
    check(response === OKAY, $sformatf("AXI4-Lite: BIST_FAIL_LO answered %b", response));
    axi_read(ADDR_BIST_FAIL_HI, high, response);
    check(response === OKAY, $sformatf("AXI4-Lite: BIST_FAIL_HI answered %b", response));
    axi_read(ADDR_STATUS, status_word, response);
    check(response === OKAY, $sformatf("AXI4-Lite: STATUS answered %b", response));
    axi_status = status[2:0];
    axi_bits = {high[ALL_MACROS-33:0], low};
    check(status[31:3] === '0, $sformatf("AXI4-Lite: BIST_STATUS unlisted bits read %h", status));
    check(high[31:ALL_MACROS-32] === '0, $sformatf("AXI4-Lite: BIST_FAIL_HI unlisted bits read %h", high));
  endtask

  task automatic read_tap_result();
    logic [63:0] captured;
    longint update;
    tap_scan(1'b0, MBIST_BITS, 64'd0, captured, update);
    tap_status = captured[2:0];
    tap_bits = captured[MBIST_BITS-1:3];
  endtask

  // start sources
  longint start_time;
  longint done_time;
  bit busy_seen = 0;
  int polls = 0;

  task automatic start_from_pin();
    @(negedge clk);
    bist_start = 1'b1;
    start_time = $time;
    repeat (8) @(negedge clk);
    bist_start = 1'b0;
  endtask

  task automatic start_from_axi();
    logic [1:0] response;
    longint handshake = 0;
    axi_write(ADDR_BIST_CTRL, 32'h1, response, handshake);
    start_time = handshake;
    check(response === OKAY, $sformatf("AXI4-Lite: BIST_CTRL write answered %b", response));
  endtask

  task automatic start_from_tap();
    logic [63:0] captured;
    longint update;
    tap_instruction(IR_MBIST);
    tap_scan(1'b0, MBIST_BITS, 64'd1, captured, update);
    start_time = update;
    check(captured[2:0] === 3'b000, $sformatf("TAP: MBIST captured status %b before the start", captured[2:0]));
  endtask

  // bist_done is watched at the pin in every case
  always @(posedge bist_done) begin
    if (done_time == 0) done_time = $time;
  end

  // where the outputs move within a clk period shows whether cell delays are in effect (0 without them)
  longint axi_clk_rise = 0;
  always @(posedge axi_clk) begin
    if (rst_n === 1'b1 && axi_clk_rise == 0) axi_clk_rise = $time;
  end

  function automatic longint phase(longint moment);
    return (moment - clk_low) % clk_period;
  endfunction

  initial begin
    longint limit;
    logic [63:0] captured;
    longint update;
    string list;
    logic sample;

    void'($value$plusargs("entry=%s", entry));
    if ($value$plusargs("expect_fail=%s", list)) begin
      expected = parse_list(list);
    end
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    if (entry != "pin" && entry != "tap" && entry != "axi") begin
      $fatal(1, "FAIL merc_bist_netlist_tb: +entry=%s is not pin, tap or axi", entry);
    end
    done_time = 0;

    // bist_mode is static for a test session, so the pin case sets it before the resets
    bist_mode = (entry == "pin");

    // all three resets at their minimum lengths
    @(negedge tck);
    trst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    // trst_n rises with tms high in the middle of tck's low phase, as the integration notes ask, so
    // that it falls in no recovery or removal window of the TAP's rising- and falling-edge flops
    repeat (TRST_CYCLES) @(posedge tck);
    @(negedge tck);
    #(TCK_HALF / 2);
    trst_n = 1'b1;

    // Test-Logic-Reset to Run-Test/Idle, then IDCODE, which the reset loaded
    tap_step(1'b1, 1'b0, sample);
    tap_step(1'b0, 1'b0, sample);
    tap_scan(1'b0, 32, 64'd0, captured, update);
    check(captured[31:0] === IDCODE, $sformatf("TAP: IDCODE read %h, not %h", captured[31:0], IDCODE));

    // the engine is open before the start, with no BIST result
    wait (host_req_ready === 1'b1);
    @(negedge clk);
    check(bist_done === 1'b0 && bist_fail === 1'b0,
          $sformatf("bist_done %b, bist_fail %b before the start", bist_done, bist_fail));
    $display("engine open at %0t ps; entry %s, expected fail bits %s", $time, entry, bit_list(expected));

    case (entry)
      "pin": start_from_pin();
      "axi": start_from_axi();
      "tap": start_from_tap();
    endcase
    $display("start from %s at %0t ps", entry, start_time);

    // wait for done through the entry's own view: the pin, BIST_STATUS or the MBIST register
    limit = $time + 64'(watchdog_us) * 1_000_000;
    case (entry)
      "pin": begin
        while (bist_done !== 1'b1 && $time < limit) @(negedge clk);
      end
      "axi": begin
        axi_status = '0;
        while (axi_status[1] !== 1'b1 && $time < limit) begin
          logic [31:0] status;
          logic [1:0] response;
          axi_read(ADDR_BIST_STATUS, status, response);
          axi_status = status[2:0];
          busy_seen |= (status[0] === 1'b1);
          polls++;
        end
      end
      "tap": begin
        tap_status = '0;
        while (tap_status[1] !== 1'b1 && $time < limit) begin
          read_tap_result();
          busy_seen |= (tap_status[0] === 1'b1);
          polls++;
        end
      end
    endcase
    if ($time >= limit) begin
      $error("FAIL merc_bist_netlist_tb: entry %s, no done within %0d us", entry, watchdog_us);
      $finish;
    end
    if (entry != "pin") begin
      $display("done seen through %s after %0d polls, busy seen %0d", entry, polls, busy_seen);
    end

    // the pins, then every register view; the TAP is captured once more, since its bits cross one by one
    repeat (4) @(negedge clk);
    check(done_time != 0, "bist_done never rose at the pin");
    check(bist_done === 1'b1, $sformatf("bist_done is %b at the end", bist_done));
    check(bist_fail === (|expected), $sformatf("bist_fail is %b, expected %b", bist_fail, |expected));
    check(host_req_ready === 1'b0, $sformatf("host_req_ready is %b after BIST, the host ports must stay closed",
                                             host_req_ready));
    read_axi_result();
    if (entry != "tap") begin
      tap_instruction(IR_MBIST);
    end
    read_tap_result();
    read_tap_result();

    check(axi_status === {|expected, 2'b10}, $sformatf("AXI4-Lite: BIST_STATUS %b, expected %b", axi_status,
                                                       {|expected, 2'b10}));
    check(status_word[3:0] === {1'b1, |expected, 2'b10},
          $sformatf("AXI4-Lite: STATUS[3:0] %b, expected %b (host_closed, fail, done, busy)", status_word[3:0],
                    {1'b1, |expected, 2'b10}));
    check(axi_bits === expected, $sformatf("AXI4-Lite: fail bits %s, expected %s", bit_list(axi_bits),
                                           bit_list(expected)));
    check(tap_status === {|expected, 2'b10}, $sformatf("TAP: MBIST status %b, expected %b", tap_status,
                                                       {|expected, 2'b10}));
    check(tap_bits === expected, $sformatf("TAP: fail bits %s, expected %s", bit_list(tap_bits),
                                           bit_list(expected)));

    // The specification bounds the run at 4,096 cycles from its beginning, after the drain. Nothing is
    // outstanding here, so the bound is applied from the start itself.
    if (done_time != 0) begin
      check(done_time > start_time, "bist_done rose before the start");
      check((done_time - start_time) / clk_period <= 4096,
            $sformatf("done %0d cycles after the start, the specification allows 4,096",
                      (done_time - start_time) / clk_period));
    end

    $display("output phase after a clk rise at the pin: axi_clk %0d ps, bist_done %0d ps", phase(axi_clk_rise),
             phase(done_time));
    $display("RESULT entry=%s expected=%s done=%b fail=%b axi_bits=%s tap_bits=%s start_to_done_cycles=%0d done_ps=%0d",
             entry, bit_list(expected), bist_done, bist_fail, bit_list(axi_bits), bit_list(tap_bits),
             (done_time - start_time) / clk_period, done_time);
    for (int m = 0; m < ALL_MACROS; m++) begin
      if (axi_bits[m] === 1'b1) begin
        $display("fail bit %0d: %s", m, macro_name(m));
      end
    end
    if (errors == 0) begin
      $display("PASS merc_bist_netlist_tb: entry %s, fail bits %s", entry, bit_list(axi_bits));
    end else begin
      $error("FAIL merc_bist_netlist_tb: entry %s, %0d checks failed", entry, errors);
    end
    $finish;
  end

  // watchdog over the whole run
  initial begin
    int limit_us;
    limit_us = 40;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(64'(limit_us + 20) * 1_000_000);
    $error("FAIL merc_bist_netlist_tb: watchdog at %0t ps", $time);
    $finish;
  end

endmodule

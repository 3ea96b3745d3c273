// Four-state reset check of merc_top: every control output known after the resets at their minimum lengths
`timescale 1ps/1ps
module merc_xcheck_tb;
  import merc_pkg::*;

  localparam int CLK_HIGH = 555;
  localparam int CLK_LOW = 556;
  localparam int TCK_HALF = 10000;
  localparam int RESET_CYCLES = 16;
  localparam int TRST_CYCLES = 2;

  // clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic rst_axi_n = 1'b1;
  logic tck = 1'b0;
  logic trst_n = 1'b1;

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
  logic axi_bready = 1'b1;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [15:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b1;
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

  always begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  always #TCK_HALF tck = ~tck;

  // Each channel controller answers the flush handshake one cycle later. It is not reset by the
  // engine, so the acknowledge is known from the start and an unknown request reads as low.
  always @(posedge clk) begin
    ch0_flush_ack <= (ch0_flush_req === 1'b1);
    ch1_flush_ack <= (ch1_flush_req === 1'b1);
    ch2_flush_ack <= (ch2_flush_req === 1'b1);
    ch3_flush_ack <= (ch3_flush_req === 1'b1);
  end

  // control outputs; scan_out is left out, since it is tied in the RTL
  localparam int OUTPUTS = 27;
  string names [OUTPUTS] = '{
    "host_req_ready", "host_rwd_ready", "host_drs_valid", "host_ndr_valid", "host_bisnp_valid",
    "host_birsp_ready",
    "ch0_cmd_valid", "ch0_wr_valid", "ch0_flush_req",
    "ch1_cmd_valid", "ch1_wr_valid", "ch1_flush_req",
    "ch2_cmd_valid", "ch2_wr_valid", "ch2_flush_req",
    "ch3_cmd_valid", "ch3_wr_valid", "ch3_flush_req",
    "axi_clk", "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid",
    "bist_done", "bist_fail", "tdo"
  };

  logic value [OUTPUTS];

  // same order as the names
  always_comb begin
    value = '{
      host_req_ready, host_rwd_ready, host_drs_valid, host_ndr_valid, host_bisnp_valid,
      host_birsp_ready,
      ch0_cmd_valid, ch0_wr_valid, ch0_flush_req,
      ch1_cmd_valid, ch1_wr_valid, ch1_flush_req,
      ch2_cmd_valid, ch2_wr_valid, ch2_flush_req,
      ch3_cmd_valid, ch3_wr_valid, ch3_flush_req,
      axi_clk, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
      bist_done, bist_fail, tdo
    };
  end

  // tdo is checked from the release of trst_n, the AXI4-Lite outputs from the first axi_clk edge after the
  // resets, every other output from the release of rst_n and rst_axi_n
  bit checking = 1'b0;
  bit tap_checking = 1'b0;
  longint tap_start;
  longint first_axi_clk = 0;
  int samples = 0;
  int unknown_count [OUTPUTS];
  longint first_unknown [OUTPUTS];
  longint last_unknown [OUTPUTS];

  // The AXI4-Lite outputs are registers on axi_clk, unknown until its first rising edge after the resets,
  // and the master samples them only on its edges, so they are checked from that edge on
  function automatic bit axi_output(string name);
    return name == "axi_awready" || name == "axi_wready" || name == "axi_bvalid" || name == "axi_arready" ||
           name == "axi_rvalid";
  endfunction

  // sample 100 ps before every clk edge, so both levels of axi_clk are seen
  always @(clk) begin
    #(CLK_HIGH - 100);
    if (checking) begin
      samples++;
      for (int n = 0; n < OUTPUTS; n++) begin
        if ($isunknown(value[n]) && (names[n] != "tdo" || tap_checking) &&
            (!axi_output(names[n]) || (first_axi_clk != 0 && $time > first_axi_clk))) begin
          if (unknown_count[n] == 0) first_unknown[n] = $time;
          unknown_count[n]++;
          last_unknown[n] = $time;
        end
      end
    end
  end

  always @(posedge axi_clk) begin
    if (checking && first_axi_clk == 0) first_axi_clk = $time;
  end

  int cycles = 400;
  int pre_cycles = 4;
  bit skip_reset = 1'b0;
  bit skip_trst = 1'b0;
  longint window_start;
  int failures = 0;

  // TAP: reset, five cycles in Test-Logic-Reset, then to Shift-DR, where IDCODE shifts out
  initial begin
    skip_trst = $test$plusargs("skip_trst");
    @(negedge tck);
    trst_n = skip_trst;
    repeat (TRST_CYCLES) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    tap_start = $time;
    tap_checking = 1'b1;
    repeat (5) @(negedge tck);
    tms = 1'b0;
    @(negedge tck);
    tms = 1'b1;
    @(negedge tck);
    tms = 1'b0;
  end

  // core and AXI resets, asserted together for exactly the minimum length after a few free cycles
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("pre_cycles=%d", pre_cycles));
    skip_reset = $test$plusargs("skip_reset");
    for (int n = 0; n < OUTPUTS; n++) begin
      unknown_count[n] = 0;
      first_unknown[n] = 0;
    end

    repeat (pre_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = skip_reset;
    rst_axi_n = skip_reset;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;

    @(posedge clk);
    window_start = $time;
    checking = 1'b1;
    repeat (cycles) @(posedge clk);
    #(CLK_LOW + CLK_HIGH);
    checking = 1'b0;

    $display("window %0d ps to %0d ps, %0d samples, tdo from %0d ps, first axi_clk rise at %0d ps", window_start,
             $time, samples, tap_start, first_axi_clk);
    for (int n = 0; n < OUTPUTS; n++) begin
      if (unknown_count[n] != 0) begin
        failures++;
        $display("UNKNOWN %s: %0d of %0d samples, first at %0d ps, last at %0d ps", names[n], unknown_count[n],
                 samples, first_unknown[n], last_unknown[n]);
      end
    end
    if (first_axi_clk == 0) begin
      failures++;
      $display("UNKNOWN axi_clk: no rising edge after the resets, so the AXI4-Lite outputs were not checked");
    end
    if (samples == 0) begin
      $error("FAIL merc_xcheck_tb: no samples taken");
    end else if (failures != 0) begin
      $error("FAIL merc_xcheck_tb: %0d control outputs unknown after reset", failures);
    end else begin
      $display("PASS merc_xcheck_tb: %0d control outputs known for %0d cycles after reset", OUTPUTS, cycles);
    end
    $finish;
  end

endmodule

// March C- controllers over 64x64 and 128x64 wrappers, with and without an injected macro fault
module tb_bist;

  logic clk = 0;
  logic rst_n = 0;
  logic start = 0;

  int errors = 0;
  int checks = 0;
  int break_group = 0;
  bit broken = 0;
  logic [2:0] expect_small = '0;
  logic [1:0] expect_large = '0;

  always #5 clk = ~clk;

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

  // three 64-word macros under one controller
  logic small_busy;
  logic small_done;
  logic small_fail;
  logic [2:0] small_macro_fail;
  logic small_we;
  logic small_re;
  logic [5:0] small_addr;
  logic [63:0] small_wdata;
  logic [3*64-1:0] small_rdata;

  merc_bist_march #(.MACROS(3), .ADDR_W(6)) u_small_bist (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .busy(small_busy),
    .done(small_done),
    .fail(small_fail),
    .macro_fail(small_macro_fail),
    .bist_we(small_we),
    .bist_re(small_re),
    .bist_addr(small_addr),
    .bist_wdata(small_wdata),
    .rdata(small_rdata)
  );

  merc_sram_64x64 u_small0 (
    .clk(clk), .test_mode(1'b0), .scan_en(1'b0),
    .we(1'b0), .waddr('0), .wdata('0), .wmask('0), .re(1'b0), .raddr('0), .rdata(small_rdata[0 +: 64]),
    .bist_sel(1'b1), .bist_we(small_we), .bist_re(small_re), .bist_addr(small_addr), .bist_wdata(small_wdata)
  );

  merc_sram_64x64 u_small1 (
    .clk(clk), .test_mode(1'b0), .scan_en(1'b0),
    .we(1'b0), .waddr('0), .wdata('0), .wmask('0), .re(1'b0), .raddr('0), .rdata(small_rdata[64 +: 64]),
    .bist_sel(1'b1), .bist_we(small_we), .bist_re(small_re), .bist_addr(small_addr), .bist_wdata(small_wdata)
  );

  merc_sram_64x64 u_small2 (
    .clk(clk), .test_mode(1'b0), .scan_en(1'b0),
    .we(1'b0), .waddr('0), .wdata('0), .wmask('0), .re(1'b0), .raddr('0), .rdata(small_rdata[128 +: 64]),
    .bist_sel(1'b1), .bist_we(small_we), .bist_re(small_re), .bist_addr(small_addr), .bist_wdata(small_wdata)
  );

  // two 128-word macros under another
  logic large_busy;
  logic large_done;
  logic large_fail;
  logic [1:0] large_macro_fail;
  logic large_we;
  logic large_re;
  logic [6:0] large_addr;
  logic [63:0] large_wdata;
  logic [2*64-1:0] large_rdata;

  merc_bist_march #(.MACROS(2), .ADDR_W(7)) u_large_bist (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .busy(large_busy),
    .done(large_done),
    .fail(large_fail),
    .macro_fail(large_macro_fail),
    .bist_we(large_we),
    .bist_re(large_re),
    .bist_addr(large_addr),
    .bist_wdata(large_wdata),
    .rdata(large_rdata)
  );

  merc_sram_128x64 u_large0 (
    .clk(clk), .test_mode(1'b0), .scan_en(1'b0),
    .we(1'b0), .waddr('0), .wdata('0), .wmask('0), .re(1'b0), .raddr('0), .rdata(large_rdata[0 +: 64]),
    .bist_sel(1'b1), .bist_we(large_we), .bist_re(large_re), .bist_addr(large_addr), .bist_wdata(large_wdata)
  );

  merc_sram_128x64 u_large1 (
    .clk(clk), .test_mode(1'b0), .scan_en(1'b0),
    .we(1'b0), .waddr('0), .wdata('0), .wmask('0), .re(1'b0), .raddr('0), .rdata(large_rdata[64 +: 64]),
    .bist_sel(1'b1), .bist_we(large_we), .bist_re(large_re), .bist_addr(large_addr), .bist_wdata(large_wdata)
  );

  // operation counts
  int small_writes = 0;
  int small_reads = 0;
  int large_writes = 0;
  int large_reads = 0;
  int order_errors = 0;

  always @(posedge clk) begin
    if (small_we) small_writes++;
    if (small_re) small_reads++;
    if (large_we) large_writes++;
    if (large_re) large_reads++;
    if (small_we && small_re) order_errors++;
  end

  initial begin
    int cycles;
    int small_cycles;
    int large_cycles;
    void'($value$plusargs("break=%d", break_group));
    void'($value$plusargs("expect_small=%d", expect_small));
    void'($value$plusargs("expect_large=%d", expect_large));

    // group 1: quiet after reset
    repeat (4) @(negedge clk);
    rst_n = 1;
    repeat (4) @(negedge clk);
    check({small_busy, small_done, small_fail, large_busy, large_done, large_fail} === (6'd0 ^ {5'd0, spoil(1)})
          && small_we === 1'b0 && small_re === 1'b0 && large_we === 1'b0 && large_re === 1'b0,
          "idle after reset");

    // group 2: one start pulse runs both to done, busy in between
    start = 1;
    @(negedge clk);
    start = 0;
    check(small_busy === 1'b1 && large_busy === 1'b1, "busy after start");
    cycles = 1;
    small_cycles = 0;
    large_cycles = 0;
    while (!(small_done === 1'b1 && large_done === 1'b1) && cycles < 5000) begin
      @(negedge clk);
      cycles++;
      if (small_done === 1'b1 && small_cycles == 0) small_cycles = cycles;
      if (large_done === 1'b1 && large_cycles == 0) large_cycles = cycles;
      if (small_done !== 1'b1) check(small_busy === 1'b1, "64-word controller busy until done");
      if (large_done !== 1'b1) check(large_busy === 1'b1, "128-word controller busy until done");
    end
    $display("tb_bist: done after %0d cycles (64 words) and %0d cycles (128 words)", small_cycles, large_cycles);
    check(small_cycles == 10 * 64 + 3 + spoil(2) && large_cycles == 10 * 128 + 3,
          $sformatf("run lengths %0d and %0d", small_cycles, large_cycles));
    check(small_busy === 1'b0 && large_busy === 1'b0, "busy low at done");
    check(small_writes == 5 * 64 && small_reads == 5 * 64 && large_writes == 5 * 128 && large_reads == 5 * 128,
          $sformatf("operations: %0d/%0d writes, %0d/%0d reads", small_writes, large_writes, small_reads, large_reads));
    check(order_errors == 0, $sformatf("%0d cycles with both a read and a write", order_errors));

    // group 3: fail bits as expected
    check(small_macro_fail === (expect_small ^ {2'd0, spoil(3)}) && small_fail === (expect_small != 0),
          $sformatf("64-word fail %b bits %b, expected %b", small_fail, small_macro_fail, expect_small));
    check(large_macro_fail === expect_large && large_fail === (expect_large != 0),
          $sformatf("128-word fail %b bits %b, expected %b", large_fail, large_macro_fail, expect_large));

    // group 4: a second start is ignored and the result holds
    start = 1;
    @(negedge clk);
    start = 0;
    repeat (20) @(negedge clk);
    check(small_busy === 1'b0 && small_done === (1'b1 ^ spoil(4)) && large_busy === 1'b0 && large_done === 1'b1
          && small_we === 1'b0 && small_re === 1'b0 && small_macro_fail === expect_small,
          "start after done ignored");

    // group 5: reset clears the result, and a start runs again
    rst_n = 0;
    @(negedge clk);
    rst_n = 1;
    @(negedge clk);
    check({small_busy, small_done, small_fail, small_macro_fail} === (6'd0 ^ {5'd0, spoil(5)}), "cleared by reset");
    start = 1;
    @(negedge clk);
    start = 0;
    repeat (10 * 64 + 3) @(negedge clk);
    check(small_done === 1'b1 && small_macro_fail === expect_small, "second run after reset");

    if (errors != 0) $fatal(1, "tb_bist: %0d of %0d checks failed", errors, checks);
    $display("PASS tb_bist: %0d checks", checks);
    $finish;
  end

endmodule
